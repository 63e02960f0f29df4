#!/usr/bin/env python3
"""Check that scan_en reaches every scan flop and register clock gate of a flat gate-level netlist."""

import argparse
import collections
import os
import re
import sys

from netlist import default_lefs, lef_directions, loads, read_netlist

SCAN_FLOP = re.compile(r"^SDF")
GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINVDC)")
CLOCK_UNIT = "u_clk."
SPARE = "spare_"
SHOWN = 5


def fail(message):
    print(f"scan_enable: {message}")
    print("FAIL")
    sys.exit(1)


def fanout(port, instances, drivers, fanouts):
    """Return {(instance, pin): inverted} for the loads of port behind buffers and inverters, and the
    buffers and inverters passed."""
    reached = {}
    stages = collections.Counter()
    pending = [(port, False)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if (net, inverted) in seen:
            continue
        seen.add((net, inverted))
        for name, pin in fanouts.get(net, []):
            if drivers.get(net) == (name, pin):
                continue
            master, pins = instances[name]
            if BUFFER.match(master) and pin == "A" and "Y" in pins:
                stages["buffers"] += 1
                pending.append((pins["Y"], inverted))
            elif INVERTER.match(master) and pin == "A" and "Y" in pins:
                stages["inverters"] += 1
                pending.append((pins["Y"], not inverted))
            elif (name, pin) in reached and reached[(name, pin)] != inverted:
                raise ValueError(f"{name}/{pin} is reached from {port} in both polarities")
            else:
                reached[(name, pin)] = inverted
    return reached, stages


def unreached(required, reached):
    missing = [point for point in required if point not in reached]
    inverted = [point for point in required if reached.get(point)]
    return missing, inverted


def counted(number, kind):
    return f"{number} {kind}" + ("" if number == 1 else "s")


def listing(points):
    shown = ", ".join(f"{name}/{pin}" for name, pin in points[:SHOWN])
    return shown + (f" and {len(points) - SHOWN} more" if len(points) > SHOWN else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    args = parser.parse_args()

    for path in [args.netlist] + default_lefs():
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    try:
        instances, drivers = read_netlist(args.netlist, lef_directions(default_lefs()))
        fanouts = loads(instances)
        enable, enable_stages = fanout("scan_en", instances, drivers, fanouts)
        test, _ = fanout("test_mode", instances, drivers, fanouts)
    except ValueError as error:
        fail(str(error))
    if not enable:
        fail("port scan_en drives nothing")

    # pins that scan_en must open: SE of every scan flop and of every register gate
    spares = sorted(name for name in instances if name.startswith(SPARE))
    flops = sorted((name, "SE") for name, (master, _) in instances.items()
                   if SCAN_FLOP.match(master) and not name.startswith(SPARE))
    gates = sorted((name, "SE") for name, (master, _) in instances.items()
                   if GATE.match(master) and not name.startswith((SPARE, CLOCK_UNIT)))
    if not flops:
        fail("no scan flops found")

    # The clock unit's root gates are opened by test_mode, as the specification gives for every scan
    # mode, and stay shut by their enables when scan_en is low in capture.
    unit_gates = sorted((name, "SE") for name, (master, _) in instances.items()
                        if GATE.match(master) and name.startswith(CLOCK_UNIT))
    unit_sources = collections.Counter()
    for point in unit_gates:
        if point in test:
            unit_sources["test_mode, inverted" if test[point] else "test_mode"] += 1
        elif point in enable:
            unit_sources["scan_en, inverted" if enable[point] else "scan_en"] += 1
        else:
            unit_sources[f"net {instances[point[0]][1].get('SE', 'none')}"] += 1

    required = flops + gates
    reached = sum(1 for point in required if enable.get(point) is False)
    others = collections.Counter(instances[name][0].split("_ASAP7")[0] + "/" + pin
                                 for (name, pin), inverted in enable.items()
                                 if (name, pin) not in set(required))
    print(f"scan_enable: {enable_stages['buffers']} buffers and {enable_stages['inverters']} inverters on scan_en")
    for source, count in unit_sources.most_common():
        print(f"scan_enable: clock unit gates with SE on {source}: {count}")
    for load, count in others.most_common():
        print(f"scan_enable: other loads of scan_en, {load}: {count}")
    print(f"FIGURE scan_flops {len(flops)}")
    print(f"FIGURE register_gates {len(gates)}")
    print(f"FIGURE clock_unit_gates {len(unit_gates)}")
    print(f"FIGURE scan_enable_pins_reached {reached}")
    print(f"FIGURE spare_instances_excluded {len(spares)}")

    errors = []
    for kind, points in (("scan flop", flops), ("register gate", gates)):
        missing, inverted = unreached(points, enable)
        if missing:
            errors.append(f"SE of {counted(len(missing), kind)} not reached from scan_en: {listing(missing)}")
        if inverted:
            errors.append(f"SE of {counted(len(inverted), kind)} on inverted scan_en: {listing(inverted)}")
    missing, inverted = unreached(unit_gates, test)
    if missing or inverted:
        errors.append(f"SE of {counted(len(missing) + len(inverted), 'clock unit gate')} not on test_mode: "
                      f"{listing(missing + inverted)}")
    if errors:
        for error in errors:
            print(f"scan_enable: {error}")
        print("FAIL")
        sys.exit(1)
    print(f"PASS {reached} scan enable pins on scan_en")


if __name__ == "__main__":
    main()
