#!/usr/bin/env python3
"""Trace the scan chains of a gate-level netlist from scan_in[k] to scan_out[k].

The walk follows scan inputs (SI) through buffers, inverters and the lock-up latch. Every
scan flop inverts (ASAP7 scan flops have QN only), as does every inverter on the way, so the
parity of the inversions is reported with each length for the shift simulation.
"""

import argparse
import os
import re
import sys

from netlist import default_lefs, lef_directions, loads, read_netlist

SCAN_FLOP = re.compile(r"^SDF")
LATCH = re.compile(r"^DLL")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINVDC)")


def fail(message):
    print(f"scan_chains: {message}")
    print("FAIL")
    sys.exit(1)


def next_stage(net, chain, instances, fanout):
    """Return the (instance, inversions) reached from net, or raise ValueError."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in fanout.get(net, []):
            master, pins = instances[name]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append((name, inversions))
            elif LATCH.match(master) and pin == "D":
                found.append((name, inversions))
            elif name == f"scan_out_gate_{chain}" and pin == "A":
                found.append((name, inversions))
            elif BUFFER.match(master) and pin == "A":
                pending.append((pins["Y"], inversions))
            elif INVERTER.match(master) and pin == "A":
                pending.append((pins["Y"], inversions + 1))
    if len(found) != 1:
        raise ValueError(f"chain {chain}: {len(found)} scan stages after net {net}")
    return found[0]


def to_port(net, chain, instances, fanout):
    """Return the inversions from the output gate's net to scan_out[chain], or raise ValueError."""
    inversions = 0
    port = f"scan_out[{chain}]"
    while net != port:
        stages = [(name, pin) for name, pin in fanout.get(net, []) if pin == "A"]
        if len(stages) != 1:
            raise ValueError(f"chain {chain}: no single path from net {net} to {port}")
        master, pins = instances[stages[0][0]]
        if INVERTER.match(master):
            inversions += 1
        elif not BUFFER.match(master):
            raise ValueError(f"chain {chain}: {stages[0][0]} between the output gate and {port}")
        net = pins["Y"]
    return inversions


def trace(chain, instances, fanout, order):
    net = f"scan_in[{chain}]"
    flops = 0
    latches = 0
    inversions = 0
    while True:
        name, steps = next_stage(net, chain, instances, fanout)
        inversions += steps
        master, pins = instances[name]
        if name == f"scan_out_gate_{chain}":
            return flops, latches, inversions + to_port(pins["Y"], chain, instances, fanout)
        if SCAN_FLOP.match(master):
            flops += 1
            inversions += 1
            order.append(name)
            net = pins["QN"]
        else:
            latches += 1
            net = pins["Q"]
        if flops + latches > len(instances):
            raise ValueError(f"chain {chain} loops")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--plusargs", help="write +length<k> and +invert<k> for the shift simulation here")
    parser.add_argument("--order", help="write each scan flop as: chain, position from scan_out, instance")
    args = parser.parse_args()

    for path in [args.netlist] + default_lefs():
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    try:
        instances, _ = read_netlist(args.netlist, lef_directions(default_lefs()))
        fanout = loads(instances)
        orders = [[] for _ in range(args.chains)]
        chains = [trace(chain, instances, fanout, orders[chain]) for chain in range(args.chains)]
    except ValueError as error:
        fail(str(error))

    plusargs = []
    for chain, (flops, latches, inversions) in enumerate(chains):
        print(f"FIGURE chain{chain}_flops {flops}")
        print(f"chain {chain}: {latches} lock-up latches, {inversions} inversions")
        plusargs += [f"+length{chain}={flops}", f"+invert{chain}={inversions % 2}"]
    print(f"FIGURE scan_flops_chained {sum(chain[0] for chain in chains)}")
    if args.plusargs:
        with open(args.plusargs, "w") as out:
            out.write("\n".join(plusargs) + "\n")
    if args.order:
        with open(args.order, "w") as out:
            for chain, order in enumerate(orders):
                for position, name in enumerate(reversed(order)):
                    out.write(f"{chain} {position} {name}\n")
    print(f"PASS {args.chains} chains traced")


if __name__ == "__main__":
    main()
