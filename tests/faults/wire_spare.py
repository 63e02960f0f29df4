#!/usr/bin/env python3
"""Copy a placed netlist with a spare inverter put between an output port and its driver."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("port")
    parser.add_argument("spare", help="a spare inverter whose input hangs on its tie")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.netlist).read()
    drivers = re.findall(r"\.Y\(%s\)" % re.escape(args.port), text)
    spare = re.search(r"(INVx\w+\s+%s\s*\()\.A\((\w+)\)\);" % re.escape(args.spare), text)
    if len(drivers) != 1 or not spare:
        sys.exit(f"wire_spare: {len(drivers)} drivers of {args.port}, spare {args.spare} {'found' if spare else 'missing'}")

    net = f"{args.spare}_fault"
    text = text[:spare.start()] + f"{spare.group(1)}.A({net}),\n    .Y({args.port}));" + text[spare.end():]
    text = text.replace(f".Y({args.port}))", f".Y({net}))", 1)
    text = re.sub(r"(\n\s*wire )", rf"\n wire {net};\1", text, count=1)
    open(args.output, "w").write(text)
    print(f"wire_spare: {args.port} now comes through {args.spare}, which inverts it")


if __name__ == "__main__":
    main()
