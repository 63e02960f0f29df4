#!/usr/bin/env python3
"""Compare the unloaded bits of the scan capture runs with delays against the run without."""

import argparse
import csv
import re
import sys

UNLOAD = re.compile(r"^unload (\d+) (\d+) ([01x]+)$")
LIST_COLUMNS = ["chain", "position", "flop", "signal", "reason"]
SHOWN = 10


def read_unloads(path, patterns, chains):
    """Return {(pattern, chain): bits}, or raise ValueError where a line is broken or missing."""
    unloads = {}
    with open(path) as log:
        for line in log:
            if not line.startswith("unload "):
                continue
            match = UNLOAD.match(line.rstrip("\n"))
            if not match:
                raise ValueError(f"{path}: unparsed line {line.strip()[:80]}")
            key = (int(match.group(1)), int(match.group(2)))
            if key in unloads:
                raise ValueError(f"{path}: pattern {key[0]} chain {key[1]} unloaded twice")
            unloads[key] = match.group(3)
    expected = {(pattern, chain) for pattern in range(patterns) for chain in range(chains)}
    if set(unloads) != expected:
        missing = sorted(expected - set(unloads))
        extra = sorted(set(unloads) - expected)
        raise ValueError(f"{path}: {len(missing)} unloads missing, {len(extra)} unexpected")
    return unloads


def read_order(path):
    """Return {(chain, position): flop} from the chain order that scan_chains.py writes."""
    order = {}
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if len(words) != 3:
                raise ValueError(f"{path}: unparsed line {line.strip()[:80]}")
            order[(int(words[0]), int(words[1]))] = words[2]
    if not order:
        raise ValueError(f"{path}: no scan flop")
    return order


def table_start(path):
    """Line number of the first row below the comment lines and the column names."""
    with open(path) as table:
        comments = sum(1 for text in table if text.startswith("#"))
    return comments + 2


def read_list(path, order):
    """Return {(chain, position)} of the listed bits, with their flops checked against the chains."""
    where = {flop: key for key, flop in order.items()}
    listed = set()
    problems = []
    with open(path, newline="") as table:
        lines = [text for text in table if not text.startswith("#")]
        rows = csv.DictReader(lines)
        if rows.fieldnames != LIST_COLUMNS:
            raise ValueError(f"{path}: columns must be {','.join(LIST_COLUMNS)}")
        for line, row in enumerate(rows, start=table_start(path)):
            try:
                key = (int(row["chain"]), int(row["position"]))
            except (TypeError, ValueError):
                raise ValueError(f"{path} line {line}: chain and position must be numbers")
            flop = row["flop"]
            if not row["signal"] or not row["reason"]:
                problems.append(f"{path} line {line}: {flop} has no signal or reason")
            elif flop not in where:
                problems.append(f"{path} line {line}: {flop} is not in the scan chains")
            elif where[flop] != key:
                problems.append(f"{path} line {line}: {flop} is chain {where[flop][0]} position "
                                f"{where[flop][1]}, not chain {key[0]} position {key[1]}")
            elif key in listed:
                problems.append(f"{path} line {line}: chain {key[0]} position {key[1]} listed twice")
            listed.add(key)
    if problems:
        raise ValueError("\n".join(problems))
    return listed


def unlisted(name, unloads, listed, order):
    """Print the unknown bits of one run that the list leaves out, and return their count."""
    found = []
    for (pattern, chain), bits in sorted(unloads.items()):
        for position, value in enumerate(bits):
            if value == "x" and (chain, position) not in listed:
                found.append((pattern, chain, position))
    print(f"FIGURE capture_unlisted_unknown_{name} {len(found)}")
    for pattern, chain, position in found[:SHOWN]:
        print(f"unlisted unknown bit in run {name}: pattern {pattern} chain {chain} bit {position} "
              f"({order.get((chain, position), 'no flop')})")
    return len(found)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="log of the run without delays")
    parser.add_argument("corners", nargs="+", metavar="CORNER=LOG")
    parser.add_argument("--patterns", type=int, required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--order", required=True, help="chain order: chain, position from scan_out, flop")
    parser.add_argument("--unknown-list", required=True, help="bits that may be unknown, with their reasons")
    args = parser.parse_args()

    try:
        order = read_order(args.order)
        listed = read_list(args.unknown_list, order)
        reference = read_unloads(args.reference, args.patterns, args.chains)
        runs = []
        for item in args.corners:
            corner, _, path = item.partition("=")
            runs.append((corner, read_unloads(path, args.patterns, args.chains)))
    except (OSError, ValueError) as error:
        print(f"scan_capture compare: {error}")
        sys.exit(1)

    # A bit unknown without delays cannot be judged, and is counted apart. Any other difference,
    # an unknown bit with delays among them, is a mismatch.
    print(f"FIGURE capture_patterns {args.patterns}")
    print(f"FIGURE capture_unknown_listed {len(listed)}")
    unknown = sum(bits.count("x") for bits in reference.values())
    print(f"FIGURE capture_unknown_zero_delay {unknown}")
    status = 1 if unlisted("zero_delay", reference, listed, order) else 0
    for corner, unloads in runs:
        compared = 0
        unknown_here = 0
        mismatches = []
        for key in sorted(reference):
            expected, seen = reference[key], unloads[key]
            if len(expected) != len(seen):
                print(f"scan_capture compare: pattern {key[0]} chain {key[1]}, {len(seen)} bits at {corner} "
                      f"against {len(expected)}")
                status = 1
                continue
            unknown_here += seen.count("x")
            for index, (want, got) in enumerate(zip(expected, seen)):
                if want == "x":
                    continue
                compared += 1
                if got != want:
                    mismatches.append((key[0], key[1], index, want, got))
        print(f"FIGURE capture_bits_{corner} {compared}")
        print(f"FIGURE capture_unknown_{corner} {unknown_here}")
        print(f"FIGURE capture_mismatches_{corner} {len(mismatches)}")
        for pattern, chain, index, want, got in mismatches[:SHOWN]:
            print(f"capture mismatch at {corner}: pattern {pattern} chain {chain} bit {index}, {got} against {want}")
        if mismatches:
            status = 1
        if unlisted(corner, unloads, listed, order):
            status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
