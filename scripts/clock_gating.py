#!/usr/bin/env python3
"""Share of flip-flops whose clock passes through a clock gate, from a flat gate-level netlist.

A flop counts as gated when the walk from its clock pin back to the clock root, through
buffers and inverters, passes at least one ICG cell outside the glitch-free mux (a root gate
of a unit or a register-level gate). The walk ends at a port or at the first cell that is
neither a buffer, an inverter nor a clock gate (the mux's NAND join, the divider's bypass).
Gated flops are also counted by level: behind a root gate alone, behind a register-level gate
alone, and behind both.

The clock unit's own flops (the mux legs, the divider and the status flops) and the reset
synchronizers under u_clk run on ungated clocks by design. They stay in the denominator and
are reported on their own line. Spare flops (spare_*) whose clock pin still hangs on their
group's tie cell are counted apart; one that a fix has clocked counts like any other flop.
Gates whose enable is tied high (the always-open root gate)
still count, and the flops behind at least one gate with a live enable are reported as a
second figure. Latches (the mux legs' gates, the scan lock-up latch) and macros are not flops
and are left out.
"""

import argparse
import collections
import os
import re
import sys

from netlist import default_lefs, lef_directions, read_netlist

FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
GATE = re.compile(r"^ICG")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINVDC)")
CLOCK_UNIT = "u_clk."
MUX = "u_clk.u_mux."
ROOT_GATE = re.compile(r"^u_clk\.u_gate_\w+\.")


def fail(message):
    print(f"clock_gating: {message}")
    print("FAIL")
    sys.exit(1)


def tied_on(gate, instances, drivers):
    net = instances[gate][1].get("ENA")
    if net in drivers:
        return instances[drivers[net][0]][0].startswith("TIEHI")
    return net in ("1'b1", "1'h1")


def walk_clock(net, instances, drivers):
    gates = []
    seen = set()
    while net in drivers and net not in seen:
        seen.add(net)
        driver, _ = drivers[net]
        master, pins = instances[driver]
        if GATE.match(master):
            if not driver.startswith(MUX):
                gates.append(driver)
            net = pins.get("CLK")
        elif PASS_THROUGH.match(master):
            net = pins.get("A")
        else:
            return gates, driver
    return gates, net


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", help="cell LEF files (default: the platform's LVT, RVT and SLVT views and the memories)")
    parser.add_argument("--min-pct", type=float, default=95.0)
    args = parser.parse_args()

    lef_files = args.lef or default_lefs()
    for path in [args.netlist] + lef_files:
        if not os.path.isfile(path):
            fail(f"missing input {path}")

    try:
        instances, drivers = read_netlist(args.netlist, lef_directions(lef_files))
    except ValueError as error:
        fail(str(error))

    # walk every flop's clock
    total = 0
    gated = 0
    live = 0
    clock_unit = 0
    spares = 0
    ungated = collections.Counter()
    levels = collections.Counter()
    roots = collections.Counter()
    for name, (master, pins) in instances.items():
        if not FLOP.match(master):
            continue
        if "CLK" not in pins:
            fail(f"flop {name} has no clock connection")
        tie = drivers.get(pins["CLK"])
        if name.startswith("spare_") and tie and instances[tie[0]][0].startswith("TIELO"):
            spares += 1
            continue
        gates, root = walk_clock(pins["CLK"], instances, drivers)
        total += 1
        roots[root] += 1
        if gates:
            gated += 1
            root_gated = any(ROOT_GATE.match(gate) for gate in gates)
            register_gated = any(not ROOT_GATE.match(gate) for gate in gates)
            levels[(root_gated, register_gated)] += 1
            if not all(tied_on(gate, instances, drivers) for gate in gates):
                live += 1
        elif name.startswith(CLOCK_UNIT):
            clock_unit += 1
        else:
            ungated[name.split(".")[0]] += 1

    if total == 0:
        fail("no flops found")
    share = 100.0 * gated / total
    for root, count in roots.most_common():
        print(f"clock root {root}: {count} flops")
    for unit, count in ungated.most_common():
        print(f"ungated outside the clock unit: {unit} {count}")
    print(f"FIGURE flops_total {total}")
    print(f"FIGURE flops_spare {spares}")
    print(f"FIGURE flops_gated {gated}")
    print(f"FIGURE flops_gated_live_enable {live}")
    print(f"FIGURE flops_root_gate_only {levels[(True, False)]}")
    print(f"FIGURE flops_register_gate_only {levels[(False, True)]}")
    print(f"FIGURE flops_root_and_register_gate {levels[(True, True)]}")
    print(f"FIGURE flops_clock_unit_ungated {clock_unit}")
    print(f"FIGURE flops_other_ungated {sum(ungated.values())}")
    print(f"FIGURE gated_flops_pct {share:.2f}")
    if share < args.min_pct:
        print(f"FAIL gated flops {share:.2f}% below {args.min_pct}%")
        sys.exit(1)
    print(f"PASS gated flops {share:.2f}% (at least {args.min_pct}%)")


if __name__ == "__main__":
    main()
