#!/usr/bin/env python3
"""Copy a gate-level netlist with the cell that drives one net swapped for its complement."""

import argparse
import re
import sys

COMPLEMENT = {"AND2": "NAND2x1", "NAND2": "AND2x2", "OR2": "NOR2x1", "NOR2": "OR2x2",
              "BUF": "INVx2", "HB1": "INVx2", "INV": "BUFx2"}
MASTER = re.compile(r"^(AND2|NAND2|OR2|NOR2|BUF|HB1|INV)x\w*?(_ASAP7_75t_(?:R|L|SL))$")
CELL = re.compile(r"^\s*(\w+)\s+\\?\S+\s*\(([^;]*?)\);", re.M | re.S)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("net", help="the net whose driver is inverted")
    parser.add_argument("output")
    parser.add_argument("--cell", action="store_true", help="NET names the driving cell instead")
    args = parser.parse_args()

    text = open(args.netlist).read()
    if args.cell:
        instance = re.search(r"(?<![\w.])\\?%s\s*\(([^;]*?)\);" % re.escape(args.net), text)
        output = instance and re.search(r"\.Y\(\s*(\\?\S+?)\s*\)", instance.group(1))
        if not output:
            sys.exit(f"invert_gate: no cell {args.net} with an output Y")
        args.net = output.group(1).lstrip("\\")
    drives = re.compile(r"\.Y\(\s*\\?%s\s*\)" % re.escape(args.net))
    found = [match for match in CELL.finditer(text) if drives.search(match.group(2))]
    if len(found) != 1:
        sys.exit(f"invert_gate: {len(found)} cells drive {args.net}")

    cell = found[0]
    master = cell.group(1)
    kind = MASTER.match(master)
    if not kind:
        sys.exit(f"invert_gate: no complement for {master}")
    swapped = COMPLEMENT[kind.group(1)] + kind.group(2)
    open(args.output, "w").write(text[:cell.start(1)] + swapped + text[cell.end(1):])
    print(f"invert_gate: {args.net} is driven by {swapped} in place of {master}")


if __name__ == "__main__":
    main()
