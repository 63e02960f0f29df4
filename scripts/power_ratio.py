#!/usr/bin/env python3
"""Idle against full-load standard-cell power, from a power analysis log with two windows.

The log holds, for each window (a line "WINDOW load" or "WINDOW idle"), the activity
annotation summary and the power report by group, then the spare cells' own rows between
"SPARES" and "END SPARES". Standard-cell power is the total less the macro group, plus the
leakage of the decap cells ("DECAP master count" lines), which have no Liberty view and are
taken from the typical-corner estimate.
"""

import argparse
import csv
import re
import sys

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
NUMBER = r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"


def fail(message):
    print(f"power_ratio: {message}")
    print("FAIL")
    sys.exit(1)


def parse(path):
    windows = {}
    decaps = {}
    current = None
    spares = None
    with open(path) as log:
        for line in log:
            words = line.split()
            if not words:
                continue
            if words[0] == "DECAP" and len(words) == 3:
                decaps[words[1]] = int(words[2])
                continue
            if words[0] == "WINDOW" and len(words) == 2:
                current = windows.setdefault(words[1], {"groups": {}, "annotation": {}, "spares": None})
                continue
            if words[0] == "SPARES" and len(words) == 2 and current is not None:
                spares = current["spares"] = {"cells": 0, "leakage": 0.0, "total": 0.0}
                continue
            if words[0] == "END" and words[1:] == ["SPARES"]:
                spares = None
                continue
            if spares is not None:
                if len(words) == 5 and words[4].startswith("spare_"):
                    if not all(re.fullmatch(NUMBER, word) for word in words[:4]):
                        raise ValueError(f"unparsed spare row: {line.strip()}")
                    spares["cells"] += 1
                    spares["leakage"] += float(words[2])
                    spares["total"] += float(words[3])
                continue
            if current is None:
                continue
            if words[0] in GROUPS and len(words) >= 5 and all(re.fullmatch(NUMBER, word) for word in words[1:5]):
                current["groups"][words[0]] = float(words[4])
            match = re.match(r"^(vcd|unannotated|constant|input|clock)\w*\s+(\d+)\s*$", line.strip(), re.I)
            if match:
                current["annotation"][match.group(1).lower()] = int(match.group(2))
    return windows, decaps


def decap_leakage(decaps, path):
    leakage = {}
    with open(path) as table:
        rows = csv.DictReader(line for line in table if not line.startswith("#"))
        for row in rows:
            if row["corner"] == "TT":
                leakage[row["cell"]] = float(row["leakage_nw"]) * 1e-9
    total = 0.0
    for master, count in decaps.items():
        if master not in leakage:
            fail(f"no leakage estimate for {master} in {path}")
        total += count * leakage[master]
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("log")
    parser.add_argument("--max-pct", type=float, default=15.0)
    parser.add_argument("--decap-estimate", default="flow/decap_estimate.csv")
    args = parser.parse_args()

    try:
        windows, decaps = parse(args.log)
        decap_watts = decap_leakage(decaps, args.decap_estimate)
    except (OSError, KeyError, ValueError) as error:
        fail(str(error))
    print(f"FIGURE decap_cells {sum(decaps.values())}")
    print(f"FIGURE decap_leakage_mw {1000.0 * decap_watts:.6f}")

    power = {}
    for window in ("load", "idle"):
        if window not in windows:
            fail(f"no {window} window in {args.log}")
        groups = windows[window]["groups"]
        if "Total" not in groups or "Macro" not in groups:
            fail(f"no power report for the {window} window")
        power[window] = groups["Total"] - groups["Macro"] + decap_watts
        spares = windows[window]["spares"]
        if not spares or spares["cells"] == 0:
            fail(f"no spare cell rows for the {window} window")
        print(f"FIGURE {window}_spare_cells {spares['cells']}")
        print(f"FIGURE {window}_spare_leakage_mw {1000.0 * spares['leakage']:.6f}")
        print(f"FIGURE {window}_spare_power_mw {1000.0 * spares['total']:.6f}")
        annotation = windows[window]["annotation"]
        if "vcd" not in annotation:
            fail(f"no activity annotation summary for the {window} window")
        annotated = annotation["vcd"]
        unannotated = annotation.get("unannotated", 0)
        share = 100.0 * annotated / max(1, annotated + unannotated)
        print(f"FIGURE {window}_stdcell_power_mw {1000.0 * power[window]:.4f}")
        print(f"FIGURE {window}_macro_power_mw {1000.0 * groups['Macro']:.4f}")
        print(f"FIGURE {window}_annotated_pins_pct {share:.2f}")

    if power["load"] <= 0.0:
        fail("full-load power is not positive")
    ratio = 100.0 * power["idle"] / power["load"]
    print(f"FIGURE idle_to_load_power_pct {ratio:.2f}")
    if ratio > args.max_pct:
        print(f"FAIL idle power {ratio:.2f}% of full load, above {args.max_pct}%")
        sys.exit(1)
    print(f"PASS idle power {ratio:.2f}% of full load (at most {args.max_pct}%)")


if __name__ == "__main__":
    main()
