#!/usr/bin/env python3
"""Copy a DEF with every second LVT or RVT standard cell renamed to its SLVT twin."""

import argparse
import re

MASTER = re.compile(r"^(\s*-\s+\S+\s+\S+?)_ASAP7_75t_(?:R|L)(\s)")
PHYSICAL = re.compile(r"^\s*-\s+\S+\s+(FILLER|TAPCELL|DECAP)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("output")
    args = parser.parse_args()

    inside = False
    seen = 0
    renamed = 0
    with open(args.def_file) as source, open(args.output, "w") as target:
        for line in source:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif inside and MASTER.match(line) and not PHYSICAL.match(line):
                seen += 1
                if seen % 2 == 0:
                    line = MASTER.sub(r"\1_ASAP7_75t_SL\2", line, count=1)
                    renamed += 1
            target.write(line)
    print(f"to_slvt: {renamed} of {seen} LVT and RVT cells renamed to SLVT")


if __name__ == "__main__":
    main()
