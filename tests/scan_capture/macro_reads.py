#!/usr/bin/env python3
"""List the scan flops whose capture input reads a memory macro's output, as rows of the unknown-bit list."""

import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from netlist import default_lefs, lef_directions, read_netlist  # noqa: E402

MACRO = re.compile(r"^\s*(fakeram\w+)\s+\\?(\S+)\s*\(", re.M)
READ_DATA = re.compile(r"\.rd_out\(\s*\{([^}]*)\}")
STATE = re.compile(r"^(DFF|SDF|ASYNC|DLL|DHL|ICG|fakeram)")
COLUMNS = ["chain", "position", "flop", "signal", "reason"]


def macro_outputs(path):
    """Return {net: macro instance} over every bit of every macro's rd_out bus."""
    with open(path) as netlist:
        text = netlist.read()
    outputs = {}
    for match in MACRO.finditer(text):
        statement = text[match.start():text.index(";", match.start())]
        bus = READ_DATA.search(statement)
        if not bus:
            raise ValueError(f"no rd_out bus on {match.group(2)}")
        for net in bus.group(1).split(","):
            outputs[net.strip().lstrip("\\")] = match.group(2)
    return outputs


def reason(macros):
    banks = sorted(name for name in macros if name.startswith("u_qm.u_bank_"))
    others = sorted(name for name in macros if name not in banks)
    names = others + ([f"{len(banks)} data banks (u_qm.u_bank_*)"] if len(banks) > 1 else banks)
    return f"reads {' and '.join(names)} in capture; memory contents unknown to the tester"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("order", help="chain order that scan_chains.py --order writes")
    parser.add_argument("out")
    args = parser.parse_args()

    try:
        instances, drivers = read_netlist(args.netlist, lef_directions(default_lefs()))
        outputs = macro_outputs(args.netlist)
    except (OSError, ValueError) as error:
        sys.exit(f"macro_reads: {error}")
    if not outputs:
        sys.exit(f"macro_reads: no macro in {args.netlist}")

    # macros that reach a net through logic alone, without passing a flop, latch or clock gate
    reached = {}

    def inputs(net):
        if net in outputs or net not in drivers:
            return []
        name, pin = drivers[net]
        master, pins = instances[name]
        if STATE.match(master):
            return []
        return [other for input_pin, other in pins.items() if input_pin != pin]

    def cone(start):
        stack = [(start, False)]
        open_nets = set()
        while stack:
            net, expanded = stack.pop()
            if net in reached or (not expanded and net in open_nets):
                continue
            if not expanded:
                open_nets.add(net)
                stack.append((net, True))
                stack.extend((other, False) for other in inputs(net) if other not in reached)
                continue
            found = {outputs[net]} if net in outputs else set()
            for other in inputs(net):
                found |= reached.get(other, frozenset())
            reached[net] = frozenset(found)
        return reached[start]

    rows = []
    with open(args.order) as lines:
        for line in lines:
            chain, position, flop = line.split()
            macros = cone(instances[flop][1]["D"])
            if macros:
                signal = re.sub(r"\$_\w+$", "", flop)
                rows.append([int(chain), int(position), flop, signal, reason(macros)])

    rows.sort()
    with open(args.out, "w", newline="") as out:
        writer = csv.writer(out, lineterminator="\n")
        writer.writerow(COLUMNS)
        writer.writerows(rows)
    print(f"macro_reads: {len(rows)} scan flops read a macro output in capture")


if __name__ == "__main__":
    main()
