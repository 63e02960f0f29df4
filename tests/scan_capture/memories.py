#!/usr/bin/env python3
"""Write the statements that fill every memory of a netlist with drawn contents."""

import argparse
import re
import sys

MEMORY = re.compile(r"^\s*(fakeram\w*_(\d+)x(\d+))\s+(\\\S+|\w+)\s*\(", re.M)


def reference(name):
    return f"dut.{name} " if name.startswith("\\") else f"dut.{name}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    with open(args.netlist) as netlist:
        found = MEMORY.findall(netlist.read())
    if not found:
        sys.exit(f"memories: no memory in {args.netlist}")

    # every word, then the read register, in 32-bit draws
    with open(args.out, "w") as out:
        for master, depth, width, name in sorted(found, key=lambda item: item[3]):
            if int(width) % 32:
                sys.exit(f"memories: {master} is not a whole number of 32-bit words wide")
            draw = "{" + ", ".join(["$urandom"] * (int(width) // 32)) + "}"
            path = reference(name)
            out.write(f"for (int address = 0; address < {depth}; address++) {path}.mem[address] = {draw};\n")
            out.write(f"{path}.rd_out = {draw};\n")
    print(f"memories: {len(found)} memories filled")


if __name__ == "__main__":
    main()
