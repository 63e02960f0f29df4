#!/usr/bin/env python3
"""Parts of the clock unit of a flat netlist as modules of their own, and the lock between the mux legs."""

import argparse
import re
import sys

MUX = "u_clk.u_mux."
DIVIDER = "u_clk.u_divider."
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
LEGS = {"full": "red", "red": "full"}

# A point is a pin of a cell, or the value that a flip-flop stores. Each unit lists the cells it takes by
# name, the points where it reads the rest of the netlist, and the points behind its output ports.
UNITS = {
    "cwb_glitch_free_mux": {
        "cells": [MUX],
        "ports": ["clk_full", "clk_red", "clk_scan", "clk_sel", "test_mode", "clk_rst_n"],
        "inputs": {},
        "outputs": {
            "clk_core": (MUX + "u_core_buffer", "Y"),
            "red_enable": (MUX + "u_red_leg.enable", "value"),
            "full_stopping": (MUX + "u_full_leg.stopping", "value"),
            "red_stopping": (MUX + "u_red_leg.stopping", "value"),
            "tap_full_latched": (MUX + "u_full_leg.u_gate.u_latch", "Q"),
            "tap_red_latched": (MUX + "u_red_leg.u_gate.u_latch", "Q"),
        },
    },
    "cwb_clock_divider": {
        "cells": [DIVIDER],
        "ports": ["test_mode"],
        "inputs": {
            "clk_core": (MUX + "u_core_buffer", "Y"),
            "halt_n": ("u_clk.u_halt_sync.second_stage", "value"),
        },
        "outputs": {
            "clk_ctl": (DIVIDER + "u_ctl_buffer", "Y"),
        },
    },
}

CELL = re.compile(r"^[ \t]*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def spelled(net):
    return net + " " if net.startswith("\\") else net


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.path = path
        self.cells = {}
        self.driver = {}
        for match in CELL.finditer(text):
            kind, name = match.group(1), match.group(2).lstrip("\\").strip()
            if kind in KEYWORDS:
                continue
            pins = {pin: (net or "").strip() for pin, net in PIN.findall(match.group(3))}
            self.cells[name] = (kind, pins)
            for pin, net in pins.items():
                if net and pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
        self.inputs = set(re.findall(r"^\s*input\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", text, re.M))

    def register(self, name):
        found = [cell for cell in self.cells
                 if (cell == name or cell.startswith(name + "$")) and self.cells[cell][0].startswith(("DFF", "SDF"))]
        if len(found) != 1:
            sys.exit(f"equiv_unit: {len(found)} flip-flops named {name} in {self.path}")
        return found[0]

    def point(self, name, pin):
        """The net of a point, and whether it carries the complement."""
        if pin == "value":
            name = self.register(name)
            pins = self.cells[name][1]
            pin = "Q" if pins.get("Q") else "QN"
        if name not in self.cells:
            sys.exit(f"equiv_unit: no cell {name} in {self.path}")
        net = self.cells[name][1].get(pin)
        if not net:
            sys.exit(f"equiv_unit: pin {pin} of {name} is open in {self.path}")
        return name, net, pin == "QN"

    def source(self, net, limit=32):
        """Follow buffers and inverters back from a net to the first other driver."""
        inversions = 0
        path = []
        while len(path) <= limit:
            if net not in self.driver:
                return None, None, inversions, path
            name, pin = self.driver[net]
            kind = self.cells[name][0]
            if re.match(r"INV\w*_ASAP7", kind):
                inversions += 1
            elif not re.match(r"(BUF|HB)\w*_ASAP7", kind):
                return name, pin, inversions, path
            path.append(name)
            net = self.cells[name][1].get("A")
        sys.exit(f"equiv_unit: more than {limit} buffers before {net}")


def check_lock(netlist):
    """Each leg's enable flop is cleared, active low, by the other leg's gate latch alone."""
    for leg, other in LEGS.items():
        flop = netlist.register(f"{MUX}u_{leg}_leg.enable")
        kind, pins = netlist.cells[flop]
        if not pins.get("RESETN"):
            sys.exit(f"equiv_unit: {flop} ({kind}) has no active-low clear")
        latch = f"{MUX}u_{other}_leg.u_gate.u_latch"
        name, pin, inversions, path = netlist.source(pins["RESETN"])
        if (name, pin) != (latch, "Q"):
            sys.exit(f"equiv_unit: the clear of {flop} comes from {name} {pin}, not from {latch} Q")
        if inversions % 2 == 0:
            sys.exit(f"equiv_unit: the clear of {flop} follows {latch} Q without an inversion")
        print(f"lock: {latch} Q clears {flop} through {' '.join(path) or 'a wire'}")


def extract(netlist, top, reference, target):
    unit = UNITS[top]
    ref_text = open(reference).read()
    header = re.search(r"^\s*module\s+(\w+)\s*\(([^)]*)\)\s*;", ref_text, re.M)
    if not header or header.group(1) != top:
        sys.exit(f"equiv_unit: {reference} does not hold {top}")
    ports = [port.strip() for port in header.group(2).split(",")]
    directions = {name: kind for kind, name in
                  re.findall(r"^\s*(input|output)\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", ref_text, re.M)}

    # nets where the unit reads the rest, driven from its input ports
    boundary = {}
    for port, (name, pin) in unit["inputs"].items():
        _, net, inverted = netlist.point(name, pin)
        boundary[net] = (port, inverted)

    keep = {cell for cell in netlist.cells if cell.startswith(tuple(unit["cells"]))}
    pending = list(keep)
    while pending:
        name = pending.pop()
        for pin, net in netlist.cells[name][1].items():
            if pin in OUTPUT_PINS or not net or "'" in net or net in boundary:
                continue
            if net in netlist.inputs:
                if net not in unit["ports"]:
                    sys.exit(f"equiv_unit: {name} in {top} reads the port {net}")
                continue
            if net not in netlist.driver:
                sys.exit(f"equiv_unit: nothing drives {net}, read by {name}")
            source, _ = netlist.driver[net]
            if source in keep:
                continue
            kind, pins = netlist.cells[source]
            if "CLK" in pins:
                sys.exit(f"equiv_unit: {top} reads {source} ({kind}), which is no part of it")
            keep.add(source)
            pending.append(source)

    wires = set()
    added = []
    clears = {}
    for net, (port, inverted) in boundary.items():
        cell = "INVx1_ASAP7_75t_R" if inverted else "BUFx2_ASAP7_75t_R"
        added.append(f"  {cell} {port}_driver (.A({port}), .Y({spelled(net)}));")
    for port in ports:
        if port in unit["ports"] or port in unit["inputs"]:
            continue
        if port in unit["outputs"]:
            _, net, inverted = netlist.point(*unit["outputs"][port])
            cell = "INVx1_ASAP7_75t_R" if inverted else "BUFx2_ASAP7_75t_R"
            added.append(f"  {cell} {port}_driver (.A({spelled(net)}), .Y({port}));")
        elif port.startswith("lock_") and port[5:] in LEGS:
            flop = netlist.register(f"{MUX}u_{port[5:]}_leg.enable")
            clears[flop] = f"{port}_n"
            wires.add(f"{port}_n")
            added.append(f"  INVx1_ASAP7_75t_R {port}_driver (.A({port}), .Y({port}_n));")
        else:
            sys.exit(f"equiv_unit: no point of the netlist stands for the port {port} of {top}")

    lines = [f"module {top} ({', '.join(ports)});"]
    lines += [f"  {directions[port]} {port};" for port in ports]
    for name in keep:
        wires.update(net for net in netlist.cells[name][1].values() if net and "'" not in net)
    wires.update(boundary)
    lines += [f"  wire {spelled(net)};" for net in sorted(wires - set(ports))]
    for name in sorted(keep):
        kind, pins = netlist.cells[name]
        connections = []
        for pin, net in pins.items():
            if pin == "RESETN" and name in clears:
                net = clears[name]
            # the scan path is held off, as in the main proof
            if pin in ("SE", "SI") and kind.startswith("SDF"):
                net = "1'b0"
            connections.append(f".{pin}({spelled(net)})")
        local = name.split(".", 2)[-1] if name.startswith(tuple(unit["cells"])) else name
        lines.append(f"  {kind} \\{local} ({', '.join(connections)});")
    lines += added
    lines.append("endmodule")
    open(target, "w").write("\n".join(lines) + "\n")
    print(f"unit: {top} takes {len(keep)} cells of the netlist")


def cut_reference(source, target):
    """Take the clears of the enable flops off the latches, and show the latches at ports."""
    text = open(source).read()
    ports = []
    for leg, other in LEGS.items():
        pattern = re.compile(r"\.ARST\(\s*%s_latched\s*\)(,\s*\.CLK\(\w+\),\s*\.D\(\\u_%s_leg\.enable_next \),\s*"
                             r"\.Q\(\\u_%s_leg\.enable \))" % (other, leg, leg))
        text, count = pattern.subn(r".ARST(lock_%s)\1" % leg, text)
        if count != 1:
            sys.exit(f"equiv_unit: the clear of the {leg} leg's enable is not {other}_latched in {source}")
        ports.append(("input", f"lock_{leg}", None))
        ports.append(("output", f"tap_{leg}_latched", f"{leg}_latched"))

    header = re.search(r"^\s*module\s+\w+\s*\(", text, re.M)
    text = text[:header.end()] + ", ".join(name for _, name, _ in ports) + ", " + text[header.end():]
    end = text.index(";", header.end()) + 1
    text = text[:end] + "".join(f"\n  {kind} {name};" for kind, name, _ in ports) + text[end:]
    close = text.rindex("endmodule")
    taps = "".join(f"  assign {name} = {net};\n" for _, name, net in ports if net)
    open(target, "w").write(text[:close] + taps + text[close:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    lock = commands.add_parser("lock", help="check the lock between the legs by structure")
    lock.add_argument("netlist")
    unit = commands.add_parser("extract", help="write the cells of one unit as the module of its reference")
    unit.add_argument("netlist")
    unit.add_argument("top", choices=sorted(UNITS))
    unit.add_argument("reference")
    unit.add_argument("target")
    reference = commands.add_parser("reference", help="cut the lock in the reference of the mux")
    reference.add_argument("source")
    reference.add_argument("target")
    args = parser.parse_args()

    if args.command == "lock":
        check_lock(Netlist(args.netlist))
    elif args.command == "extract":
        extract(Netlist(args.netlist), args.top, args.reference, args.target)
    else:
        cut_reference(args.source, args.target)


if __name__ == "__main__":
    main()
