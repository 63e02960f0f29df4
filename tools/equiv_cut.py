#!/usr/bin/env python3
"""Cut the clock unit out of a netlist, a reference or a synthesis stage for the main proof."""

import argparse
import gzip
import re
import sys

# driver pins that become free inputs: instance, pin, port
CUTS = [
    ("u_clk.u_mux.u_core_buffer", "Y", "cut_clk_core"),
    ("u_clk.u_divider.u_ctl_buffer", "Y", "cut_clk_ctl"),
    ("u_clk.u_mux.u_full_leg.u_gate.u_latch", "Q", "cut_full_latched"),
    ("u_clk.u_mux.u_red_leg.u_gate.u_latch", "Q", "cut_red_latched"),
]

# The divider flop drives only clk_ctl and itself, so without a port of its own it would drop out of the
# proof together with its clear and the halt synchronizer.
TAPS = [
    ("u_clk.u_divider.u_divider_flop", "QN", "tap_divider_qn"),
]


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def write(path, text):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "wt") as handle:
        handle.write(text)


def find_pin(text, instance, pin, path):
    name = re.compile(r"(\\)?%s(\s*)\(" % re.escape(instance))
    heads = [match.end() for match in name.finditer(text)
             if (match.group(2) if match.group(1) else text[match.start() - 1].isspace())]
    if len(heads) != 1:
        sys.exit(f"equiv_cut: {len(heads)} instances named {instance} in {path}")
    start = heads[0]
    end = text.index(";", start)
    match = re.compile(r"\.%s\s*\(\s*" % pin).search(text, start, end)
    if not match:
        sys.exit(f"equiv_cut: {instance} has no pin {pin} in {path}")
    close = text.index(")", match.end())
    net = text[match.end():close].rstrip()
    if not net or net.startswith("{"):
        sys.exit(f"equiv_cut: pin {pin} of {instance} has no single net in {path}")
    return match.end(), match.end() + len(net), net


def spelled(net):
    return net + " " if net.startswith("\\") else net


def cut(text, path, cells):
    for port in [port for _, _, port in CUTS + TAPS] + ["open_" + port for _, _, port in CUTS]:
        if port in text and re.search(r"(?<![\w$\\])%s(?![\w$])" % port, text):
            sys.exit(f"equiv_cut: {port} is already a name in {path}")

    declarations = []
    statements = []
    edits = []
    for instance, pin, port in CUTS:
        start, end, net = find_pin(text, instance, pin, path)
        edits.append((start, end, "open_" + port))
        declarations.append(f"  input {port};\n  wire open_{port};\n")
        if cells:
            statements.append(f"  BUFx2_ASAP7_75t_R {port}_driver (.A({port}), .Y({spelled(net)}));\n")
        else:
            statements.append(f"  assign {spelled(net)} = {port};\n")
    for instance, pin, port in TAPS:
        _, _, net = find_pin(text, instance, pin, path)
        declarations.append(f"  output {port};\n")
        if cells:
            statements.append(f"  BUFx2_ASAP7_75t_R {port}_driver (.A({spelled(net)}), .Y({port}));\n")
        else:
            statements.append(f"  assign {port} = {spelled(net)};\n")

    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]

    modules = list(re.finditer(r"^\s*module\s+\S+?\s*\(", text, re.M))
    if len(modules) != 1:
        sys.exit(f"equiv_cut: {len(modules)} modules in {path}")
    module = modules[0]
    ports = ", ".join(port for _, _, port in CUTS + TAPS)
    text = text[:module.end()] + ports + ", " + text[module.end():]
    header_end = text.index(";", module.end()) + 1
    text = text[:header_end] + "\n" + "".join(declarations) + text[header_end:]
    close = text.rindex("endmodule")
    return text[:close] + "".join(statements) + text[close:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", action="store_true", help="library cells only, no assigns")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()
    write(args.target, cut(read(args.source), args.source, args.cells))


if __name__ == "__main__":
    main()
