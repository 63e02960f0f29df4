#!/usr/bin/env python3
"""Copy an SDF file with one clock buffer before a group of scan flops made late."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from netlist import default_lefs, lef_directions, loads, read_netlist  # noqa: E402

BUFFER = re.compile(r"^BUF")
SCAN_FLOP = re.compile(r"^SDF")
NUMBER = re.compile(r"-?\d+(?:\.\d+)?")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("sdf")
    parser.add_argument("out")
    parser.add_argument("--delay-ps", type=float, default=3000.0)
    parser.add_argument("--min-flops", type=int, default=8)
    args = parser.parse_args()

    instances, _ = read_netlist(args.netlist, lef_directions(default_lefs()))
    fanouts = loads(instances)

    # the first clock buffer, by name, that clocks enough scan flops directly
    chosen = None
    for name in sorted(instances):
        master, pins = instances[name]
        if not BUFFER.match(master) or "Y" not in pins or not name.startswith("clkbuf"):
            continue
        flops = [load for load, pin in fanouts.get(pins["Y"], []) if pin == "CLK" and SCAN_FLOP.match(instances[load][0])]
        if len(flops) >= args.min_flops:
            chosen = (name, len(flops))
            break
    if not chosen:
        sys.exit(f"late_clock: no clock buffer drives {args.min_flops} scan flops")

    with open(args.sdf) as sdf:
        text = sdf.read()
    cell = re.search(r"\(INSTANCE " + re.escape(chosen[0]) + r"\)\s*\(DELAY\s*\(ABSOLUTE\n((?:\s*\(IOPATH [^\n]*\n)+)", text)
    if not cell:
        sys.exit(f"late_clock: no delays of {chosen[0]} in {args.sdf}")

    def later(match):
        return NUMBER.sub(lambda number: f"{float(number.group(0)) + args.delay_ps:.5f}", match.group(0))

    paths = re.sub(r"\([-\d.:]+\)", later, cell.group(1))
    with open(args.out, "w") as out:
        out.write(text[:cell.start(1)] + paths + text[cell.end(1):])
    print(f"late_clock: {chosen[0]}, which clocks {chosen[1]} scan flops, {args.delay_ps:.0f} ps late")


if __name__ == "__main__":
    main()
