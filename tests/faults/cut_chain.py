#!/usr/bin/env python3
"""Copy a routed netlist with the scan enable of one flop on a chain tied low.

That flop takes its functional input in shift, so the chain is cut there while its wiring, which
the chain trace follows, stays as built.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from netlist import default_lefs, lef_directions, loads, read_netlist  # noqa: E402

PASS_THROUGH = re.compile(r"^(BUF|HB|INV)")


def chain_flops(chain, count, instances, fanout):
    flops = []
    net = f"scan_in[{chain}]"
    while len(flops) < count:
        pending = [net]
        found = None
        while pending and found is None:
            here = pending.pop()
            for name, pin in fanout.get(here, []):
                master, pins = instances[name]
                if master.startswith("SDF") and pin == "SI":
                    found = name
                elif PASS_THROUGH.match(master) and pin == "A":
                    pending.append(pins["Y"])
        if found is None:
            sys.exit(f"cut_chain: chain {chain} ends after {len(flops)} flops")
        flops.append(found)
        net = instances[found][1]["QN"]
    return flops


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=100)
    args = parser.parse_args()

    instances, _ = read_netlist(args.netlist, lef_directions(default_lefs()))
    flop = chain_flops(args.chain, args.position, instances, loads(instances))[-1]

    text = open(args.netlist).read()
    start = text.index(f"\\{flop} ")
    end = text.index(";", start)
    statement, count = re.subn(r"\.SE\([^()]*\)", ".SE(1'b0)", text[start:end])
    if count != 1:
        sys.exit(f"cut_chain: no scan enable on {flop}")
    open(args.output, "w").write(text[:start] + statement + text[end:])
    print(f"cut_chain: scan enable of {flop}, flop {args.position} of chain {args.chain}, tied low")


if __name__ == "__main__":
    main()
