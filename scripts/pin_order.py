#!/usr/bin/env python3
"""Pin order table of a routed block, from its DEF."""

import argparse
import csv
import re
import sys

GROUPS = [
    (re.compile(r"^in_"), "ingress"),
    (re.compile(r"^(cw|ncp)_"), "egress"),
    (re.compile(r"^s_axi_"), "control"),
    (re.compile(r"_rst_n$"), "reset"),
    (re.compile(r"^clk_"), "clock"),
    (re.compile(r"^scan_"), "scan"),
    (re.compile(r"^test_mode$"), "test"),
]
EDGES = ("west", "south", "east", "north")
COLUMNS = ("pin", "group", "direction", "edge", "order", "x_um", "y_um", "layer")

# offset of a shape from the placement point, turned by the DEF orientation
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (-y, -x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
}


def fail(message):
    print(f"pin_order: {message}", file=sys.stderr)
    sys.exit(1)


def group_of(name):
    base = name.split("[")[0]
    return next((group for pattern, group in GROUPS if pattern.search(base)), "other")


def read_def(path):
    try:
        with open(path) as def_file:
            text = def_file.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")

    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    pins = re.search(r"^\s*PINS\s+(\d+)\s*;(.*?)^\s*END\s+PINS", text, re.M | re.S)
    if not (design and units and die and pins):
        fail(f"{path} lacks DESIGN, UNITS, a rectangular DIEAREA or PINS")

    # the parentheses are spaced out so that every number is a word of its own
    body = pins.group(2).replace("(", " ( ").replace(")", " ) ")
    statements = [statement.split() for statement in body.split(";") if statement.strip()]
    if len(statements) != int(pins.group(1)):
        fail(f"{path} declares {pins.group(1)} pins and holds {len(statements)}")
    return design.group(1), int(units.group(1)), tuple(int(value) for value in die.groups()), statements


def point(words, index):
    opening = words.index("(", index)
    return int(words[opening + 1]), int(words[opening + 2]), opening + 4


def parse_pin(words):
    if len(words) < 2 or words[0] != "-":
        fail(f"cannot parse the pin statement {' '.join(words[:6])}")
    pin = {"name": words[1], "direction": "", "use": "SIGNAL", "ports": []}
    index = 2
    try:
        while index < len(words):
            if words[index] != "+":
                index += 1
                continue
            keyword = words[index + 1]
            if keyword in ("DIRECTION", "USE"):
                pin[keyword.lower()] = words[index + 2]
                index += 3
                continue
            if keyword == "PORT" or (not pin["ports"] and keyword in ("LAYER", "PLACED", "FIXED", "COVER")):
                pin["ports"].append({"layer": None, "rect": None, "place": None})
            port = pin["ports"][-1] if pin["ports"] else None
            if keyword == "LAYER":
                layer = words[index + 2]
                x_low, y_low, index = point(words, index + 3)
                x_high, y_high, index = point(words, index)
                if port["layer"] is None:
                    port["layer"], port["rect"] = layer, (x_low, y_low, x_high, y_high)
            elif keyword in ("PLACED", "FIXED", "COVER"):
                x, y, index = point(words, index + 2)
                port["place"] = (x, y, words[index])
                index += 1
            else:
                index += 2
    except (ValueError, IndexError):
        fail(f"cannot parse pin {pin['name']}")
    return pin


def locate(pin):
    """Outline of the pin's first port on the die, as x_low, y_low, x_high, y_high."""
    if not pin["ports"] or pin["ports"][0]["rect"] is None or pin["ports"][0]["place"] is None:
        fail(f"pin {pin['name']} has no placed shape")
    port = pin["ports"][0]
    x, y, orientation = port["place"]
    if orientation not in ORIENTATIONS:
        fail(f"pin {pin['name']} has the unknown orientation {orientation}")
    x_low, y_low, x_high, y_high = port["rect"]
    corners = [ORIENTATIONS[orientation](dx, dy) for dx, dy in ((x_low, y_low), (x_high, y_high))]
    xs = sorted(x + dx for dx, _ in corners)
    ys = sorted(y + dy for _, dy in corners)
    return xs[0], ys[0], xs[1], ys[1]


def edge_of(outline, die):
    x_low, y_low, x_high, y_high = outline
    gaps = {
        "west": x_low - die[0],
        "south": y_low - die[1],
        "east": die[2] - x_high,
        "north": die[3] - y_high,
    }
    return min(EDGES, key=lambda edge: gaps[edge])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("csv_file")
    args = parser.parse_args()

    design, units, die, statements = read_def(args.def_file)

    # signal pins only, since the supply pins are the power straps that the LEF abstract gives
    rows = []
    for words in statements:
        pin = parse_pin(words)
        if pin["use"] in ("POWER", "GROUND"):
            continue
        outline = locate(pin)
        rows.append({
            "pin": pin["name"],
            "group": group_of(pin["name"]),
            "direction": pin["direction"].lower(),
            "edge": edge_of(outline, die),
            "x2": outline[0] + outline[2],
            "y2": outline[1] + outline[3],
            "layer": pin["ports"][0]["layer"],
        })
    if not rows:
        fail(f"{args.def_file} has no signal pin")

    # order along each edge, from its lower or left end
    for edge in EDGES:
        along = "y2" if edge in ("west", "east") else "x2"
        on_edge = sorted((row for row in rows if row["edge"] == edge), key=lambda row: (row[along], row["pin"]))
        for order, row in enumerate(on_edge, 1):
            row["order"] = order
    rows.sort(key=lambda row: (EDGES.index(row["edge"]), row["order"]))

    with open(args.csv_file, "w", newline="") as table:
        table.write(f"# generated by scripts/pin_order.py from the routed DEF of {design}\n")
        writer = csv.writer(table, lineterminator="\n")
        writer.writerow(COLUMNS)
        for row in rows:
            writer.writerow([row["pin"], row["group"], row["direction"], row["edge"], row["order"],
                             f"{row['x2'] / (2 * units):.3f}", f"{row['y2'] / (2 * units):.3f}", row["layer"]])


if __name__ == "__main__":
    main()
