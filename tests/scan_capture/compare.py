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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="log of the run without delays")
    parser.add_argument("corners", nargs="+", metavar="CORNER=LOG")
    parser.add_argument("--patterns", type=int, required=True)
    parser.add_argument("--chains", type=int, default=8)
    args = parser.parse_args()

    try:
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
    unknown = sum(bits.count("x") for bits in reference.values())
    print(f"FIGURE capture_unknown_zero_delay {unknown}")
    status = 0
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
    sys.exit(status)


if __name__ == "__main__":
    main()
