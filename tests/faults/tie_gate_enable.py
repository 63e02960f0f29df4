#!/usr/bin/env python3
"""Copy a routed netlist with the test enable of one register clock gate tied low."""

import argparse
import re
import sys

GATE = re.compile(r"^\s*(ICG\w+)\s+(\\\S+|\w+)\s*\(", re.M)
CLOCK_UNIT = "u_clk."


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.netlist).read()
    gates = sorted((match.group(2).lstrip("\\"), match.start(2)) for match in GATE.finditer(text)
                   if not match.group(2).lstrip("\\").startswith(CLOCK_UNIT))
    if not gates:
        sys.exit("tie_gate_enable: no register clock gate in the netlist")
    name, start = gates[0]
    end = text.index(";", start)
    statement, count = re.subn(r"\.SE\([^()]*\)", ".SE(1'b0)", text[start:end])
    if count != 1:
        sys.exit(f"tie_gate_enable: no test enable on {name}")
    open(args.output, "w").write(text[:start] + statement + text[end:])
    print(f"tie_gate_enable: test enable of {name} tied low")


if __name__ == "__main__":
    main()
