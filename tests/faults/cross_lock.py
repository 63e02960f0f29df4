#!/usr/bin/env python3
"""Copy a netlist with the full leg's enable cleared by its own gate latch instead of the red leg's."""

import argparse
import re
import sys

FLOP = re.compile(r"\\u_clk\.u_mux\.u_full_leg\.enable\$\S*\s*\(([^;]*)\);")
OWN_LATCH = re.compile(r"\\u_clk\.u_mux\.u_full_leg\.u_gate\.u_latch\s*\(([^;]*)\);")


def pin(body, name):
    found = re.search(r"\.%s\(\s*(\\?\S+?)\s*\)" % name, body)
    return found.group(1) if found else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.netlist).read()
    flop = FLOP.search(text)
    latch = OWN_LATCH.search(text)
    if not flop or not latch or not pin(flop.group(1), "RESETN"):
        sys.exit("cross_lock: no full leg enable flop with a clear, or no full leg latch")
    clear, own = pin(flop.group(1), "RESETN"), pin(latch.group(1), "Q")

    # the inverter before the clear takes the own latch, so the polarity stays right
    driver = re.compile(r"(INV\w*_ASAP7\w*\s+\\?\S+\s*\([^;]*?\.Y\(\s*%s\s*\)[^;]*?\);)" % re.escape(clear), re.S)
    found = driver.search(text)
    if not found:
        sys.exit(f"cross_lock: no inverter drives {clear}")
    cell = found.group(1)
    swapped, count = re.subn(r"\.A\(\s*\\?\S+?\s*\)", f".A({own})", cell)
    if count != 1:
        sys.exit(f"cross_lock: the inverter before {clear} has {count} inputs")
    open(args.output, "w").write(text[:found.start(1)] + swapped + text[found.end(1):])
    print(f"cross_lock: the full leg's enable is cleared from its own latch, {own}")


if __name__ == "__main__":
    main()
