#!/usr/bin/env python3
"""Compare the unloaded bits of the scan capture runs with delays against the run without."""

import argparse
import re
import sys

UNLOAD = re.compile(r"^unload (\d+) (\d+) ([01x]+)$")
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


def unknown_bits(name, unloads, order):
    """Print the unknown bits of one run and return their count."""
    found = []
    for (pattern, chain), bits in sorted(unloads.items()):
        for position, value in enumerate(bits):
            if value == "x":
                found.append((pattern, chain, position))
    print(f"FIGURE capture_unknown_{name} {len(found)}")
    for pattern, chain, position in found[:SHOWN]:
        print(f"unknown bit in run {name}: pattern {pattern} chain {chain} bit {position} "
              f"({order.get((chain, position), 'no flop')})")
    return len(found)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="log of the run without delays")
    parser.add_argument("corners", nargs="+", metavar="CORNER=LOG")
    parser.add_argument("--patterns", type=int, required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--order", required=True, help="chain order: chain, position from scan_out, flop")
    args = parser.parse_args()

    try:
        order = read_order(args.order)
        reference = read_unloads(args.reference, args.patterns, args.chains)
        runs = []
        for item in args.corners:
            corner, _, path = item.partition("=")
            runs.append((corner, read_unloads(path, args.patterns, args.chains)))
    except (OSError, ValueError) as error:
        print(f"scan_capture compare: {error}")
        sys.exit(1)

    # Every captured bit must be known in every run. A bit unknown without delays has no reference, so
    # it is left out of the comparison and fails on its own.
    print(f"FIGURE capture_patterns {args.patterns}")
    status = 1 if unknown_bits("zero_delay", reference, order) else 0
    for corner, unloads in runs:
        compared = 0
        mismatches = []
        for key in sorted(reference):
            expected, seen = reference[key], unloads[key]
            if len(expected) != len(seen):
                print(f"scan_capture compare: pattern {key[0]} chain {key[1]}, {len(seen)} bits at {corner} "
                      f"against {len(expected)}")
                status = 1
                continue
            for index, (want, got) in enumerate(zip(expected, seen)):
                if want == "x":
                    continue
                compared += 1
                if got != want:
                    mismatches.append((key[0], key[1], index, want, got))
        print(f"FIGURE capture_bits_{corner} {compared}")
        print(f"FIGURE capture_mismatches_{corner} {len(mismatches)}")
        for pattern, chain, index, want, got in mismatches[:SHOWN]:
            print(f"capture mismatch at {corner}: pattern {pattern} chain {chain} bit {index}, {got} against {want}")
        if mismatches:
            status = 1
        if unknown_bits(corner, unloads, order):
            status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
