#!/usr/bin/env python3
"""Give the spare flops of metal-only fixes the names of the registers that they build, in a netlist copy."""

import argparse
import csv
import gzip
import os
import re
import sys


def fail(message):
    sys.exit(f"equiv_spares: {message}")


def read_ladder(stages):
    path = os.path.join(stages, "ladder.txt")
    if not os.path.exists(path) and os.path.exists(path + ".gz"):
        path += ".gz"
    opener = gzip.open if path.endswith(".gz") else open
    registers = {}
    with opener(path, "rt") as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) >= 3 and fields[1] == "kept":
                registers[fields[0]] = fields[2]
    if not registers:
        fail(f"no kept registers in {path}")
    return registers


# spare flops of the tables: instance, the gate that it builds, table
def read_flops(tables):
    flops = []
    for table in tables:
        with open(table) as handle:
            rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
        for row in rows:
            if row["pin"] == "CLK" and row["instance"].startswith("spare_"):
                flops.append((row["instance"], row["gate"], table))
    return flops


def leaf_matches(register, gate):
    leaf = register.rsplit(".", 1)[-1]
    return leaf == gate or leaf.endswith("_" + gate)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("stages")
    parser.add_argument("tables", nargs="+")
    args = parser.parse_args()

    text = open(args.netlist).read()
    instances = set(name.lstrip("\\") for name in
                    re.findall(r"^\s*\w+\s+(\\\S+|\w+)\s*\(", text, re.M))
    registers = read_ladder(args.stages)
    unplaced = {source: cell for source, cell in registers.items() if cell not in instances}

    # Each spare flop must build exactly one register that synthesis keeps and the netlist lacks. The
    # gate column of the table names it by its last words, as valid_late for u_mbist.record_valid_late.
    renames = []
    claimed = {}
    for instance, gate, table in read_flops(args.tables):
        if instance not in instances:
            fail(f"{instance} of {table} is not in {args.netlist}")
        matches = [source for source in unplaced if leaf_matches(source, gate)]
        if len(matches) != 1:
            fail(f"{instance} builds '{gate}' ({table}), which names {len(matches)} registers without a cell: "
                 + (" ".join(sorted(matches)) or "none"))
        source = matches[0]
        if source in claimed:
            fail(f"{instance} and {claimed[source]} both build {source}")
        claimed[source] = instance
        renames.append((instance, gate, source, unplaced[source]))
    missing = sorted(set(unplaced) - set(claimed))
    if missing:
        fail(f"no cell in {args.netlist} and no spare flop for {len(missing)} registers of the synthesis: "
             + " ".join(missing[:8]))

    for instance, gate, source, cell in renames:
        pattern = re.compile(r"^(\s*\w+\s+)%s(\s*\()" % re.escape(instance), re.M)
        text, count = pattern.subn(lambda match: f"{match.group(1)}\\{cell} {match.group(2)}", text)
        if count != 1:
            fail(f"{count} instances named {instance} in {args.netlist}")
        print(f"spares: {instance} ({gate}) is {cell}")
    open(args.netlist, "w").write(text)


if __name__ == "__main__":
    main()
