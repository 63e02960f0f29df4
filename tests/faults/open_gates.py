#!/usr/bin/env python3
"""Copy a routed netlist with the root clock gates of the units opened.

By default each gate's enable is tied high, so the gate stays in place and never stops its clock.
With --bypass each gate is replaced by a buffer from its clock input to its gated output.
"""

import argparse
import re
import sys

GATE = re.compile(r"^(\s*)ICG\w+(\s+)(\\u_clk\.u_gate_\w+\.u_icg\s+)\(([^;]*)\);", re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--bypass", action="store_true")
    args = parser.parse_args()

    def open_gate(match):
        indent, space, name, body = match.groups()
        pins = dict(PIN.findall(body))
        if args.bypass:
            return f"{indent}BUFx4_ASAP7_75t_SL{space}{name}(.A({pins['CLK']}),\n    .Y({pins['GCLK']}));"
        return match.group(0).replace(f".ENA({pins['ENA']})", ".ENA(1'b1)")

    text, count = GATE.subn(open_gate, open(args.netlist).read())
    if count == 0:
        sys.exit("open_gates: no root clock gate found")
    open(args.output, "w").write(text)
    print(f"open_gates: {count} root gates {'replaced by buffers' if args.bypass else 'tied open'}")


if __name__ == "__main__":
    main()
