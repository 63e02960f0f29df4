#!/usr/bin/env python3
"""Capacitance and leakage of the kit's decap cells, from its transistor netlists and models.

The Liberty has no view of the DECAP cells. Each cell is simulated in ngspice at the operating
point of each corner: the capacitance between VDD and VSS comes from an AC analysis at 1 GHz,
the leakage from the static current through the cell. INVx1 and TIELOx1, which the Liberty does
characterize, are simulated the same way and compared with it.
"""

import argparse
import concurrent.futures
import glob
import gzip
import math
import os
import re
import shutil
import subprocess
import sys
import tempfile
import time

PDK = "/opt/pdk/asap7"
PLATFORM = "/opt/orfs/flow/platforms/asap7"
DECAPS = ("DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10")
FLAVOURS = ("R", "L", "SL")
CORNERS = ("TT", "SS", "FF")
VT_OF_FLAVOUR = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
FREQUENCY = 1e9
ROW_HEIGHT = 0.27
NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"

# tight enough that a few pA of leakage stand above the solver's tolerance; tighter still,
# the INVx1 deck at SS fails to converge
OPTIONS = ".options abstol=1e-16 reltol=1e-7 vntol=1e-10"
CURRENT_AGREEMENT = 20e-12


class EstimateError(Exception):
    pass


def fail(message):
    print(f"decap_estimate: {message}", file=sys.stderr)
    print("FAIL", file=sys.stderr)
    sys.exit(1)


def need_file(path, what):
    if not os.path.isfile(path):
        raise EstimateError(f"{what} not found: {path}")
    return path


def cell_name(base, flavour):
    return f"{base}_ASAP7_75t_{flavour}"


# kit netlist

def read_subcircuits(path, cells):
    """The cells' subcircuits with their parasitic subcircuits, ready for ngspice.

    Device lines get an N prefix, which the OSDI models need, and lose W, which BSIM-CMG
    does not take (the width is in nfin). The extraction's $X/$Y annotations are dropped.
    """
    wanted = set(cells)
    prefixes = tuple(f"PM_{cell}%" for cell in cells)
    blocks = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            words = line.split()
            if words and words[0].lower() == ".subckt":
                name = words[1]
                current = [] if name in wanted or name.startswith(prefixes) else None
                if current is not None:
                    blocks[name.replace("%", "_")] = current
            if current is None:
                continue

            line = re.sub(r"\s\$.*", "", line.rstrip("\n")).replace("%", "_")
            if line.strip() in ("", "+") or line.startswith("*"):
                continue
            if line.startswith("+"):
                current[-1] += " " + line[1:].strip()
                continue
            if line[0] in "Mm":
                line = re.sub(r"\s[Ww]=\S+", "", "N" + line)
            elif line[0] not in "RrCcXx.":
                raise EstimateError(f"unexpected element in {path}: {line.strip()}")
            current.append(line)
            if words and words[0].lower() == ".ends":
                current = None

    missing = [cell for cell in cells if cell not in blocks]
    if missing:
        raise EstimateError(f"not in {path}: {', '.join(missing)}")
    return blocks


def cell_devices(blocks, cell):
    devices = [line.split() for line in blocks[cell] if line[0] in "Nn"]
    if not devices:
        raise EstimateError(f"no transistors in {cell}")
    return devices


def merged_subcircuit(blocks, cell):
    """The cell with its extracted resistors shorted and its extracted capacitors kept.

    Solved with the resistors, which run from a fraction of an ohm to tens of ohms, the
    operating point of several cells does not converge at all corners, and the supply current
    of those that do wanders by tens of pA with the solver's tolerances. Their RC products are
    near 1e-14 s, so at 1 GHz the capacitance hardly notices them.
    """
    parent = {}

    def find(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    # flatten
    ports = [port.lower() for port in blocks[cell][0].split()[2:]]
    resistors = []
    capacitors = []
    for line in blocks[cell][1:]:
        words = line.split()
        if words[0][0] in "Cc":
            capacitors.append([node.lower() for node in words[1:3]] + [words[3]])
        if words[0][0] not in "Xx":
            continue
        child = blocks.get(words[-1])
        if child is None:
            raise EstimateError(f"{cell} instantiates {words[-1]}, which is not in the netlist")
        child_ports = [port.lower() for port in child[0].split()[2:]]
        actual = [node.lower() for node in words[1:-1]]
        if len(child_ports) != len(actual):
            raise EstimateError(f"{words[0]} in {cell} has {len(actual)} nodes for {len(child_ports)} ports")
        local = dict(zip(child_ports, actual))
        for element in child[1:]:
            parts = element.split()
            if parts[0][0] not in "RrCc":
                continue
            nodes = [local.get(node.lower(), f"{words[0]}.{node}".lower()) for node in parts[1:3]]
            (resistors if parts[0][0] in "Rr" else capacitors).append(nodes + [parts[3]])

    # short the resistors
    for first, second, _ in resistors:
        parent[find(first)] = find(second)
    for port in ports:
        find(port)
    roots = {find(port): port for port in ports}
    if len(roots) != len(ports):
        raise EstimateError(f"the resistors of {cell} join two of its pins")

    def name(node):
        root = find(node.lower())
        return roots.get(root, "n_" + re.sub(r"\W", "_", root))

    lines = [f".subckt {cell}_dc {' '.join(ports)}"]
    devices = []
    for words in cell_devices(blocks, cell):
        nodes = [name(node) for node in words[1:5]]
        devices.append([words[0], *nodes, *words[5:]])
        lines.append(" ".join(devices[-1]))
    for index, (first, second, value) in enumerate(capacitors):
        if name(first) != name(second):
            lines.append(f"c{index} {name(first)} {name(second)} {value}")
    lines.append(".ends")
    return "\n".join(lines) + "\n", devices


# liberty

def liberty_file(liberty_dir, group, flavour, corner):
    # the first in sorted order, as the flow's own loading picks it
    pattern = os.path.join(liberty_dir, f"asap7sc7p5t_{group}_{VT_OF_FLAVOUR[flavour]}_{corner}_nldm_*")
    matches = sorted(glob.glob(pattern))
    if not matches:
        raise EstimateError(f"no Liberty file matches {pattern}")
    return matches[0]


def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as liberty:
        return liberty.read()


def liberty_header(text, path):
    header = text[: text.find("cell (")]
    values = {}
    for key in ("nom_voltage", "nom_temperature", "leakage_power_unit", "capacitive_load_unit"):
        match = re.search(rf"\b{key}\s*(?::\s*\"?([^;\"]+)\"?|\(([^)]*)\))\s*;", header)
        if not match:
            raise EstimateError(f"no {key} in the header of {path}")
        values[key] = (match.group(1) or match.group(2)).strip()
    if values["capacitive_load_unit"].replace(" ", "") != "1,ff":
        raise EstimateError(f"capacitive_load_unit {values['capacitive_load_unit']} in {path}, not 1,ff")
    unit = re.fullmatch(r"1\s*(pW|nW|uW|mW)", values["leakage_power_unit"])
    if not unit:
        raise EstimateError(f"leakage_power_unit {values['leakage_power_unit']} in {path} not understood")
    return {
        "voltage": float(values["nom_voltage"]),
        "temperature": float(values["nom_temperature"]),
        "leakage_to_nw": {"pW": 1e-3, "nW": 1.0, "uW": 1e3, "mW": 1e6}[unit.group(1)],
    }


def liberty_cell(text, cell, path):
    start = text.find(f"cell ({cell})")
    if start < 0:
        raise EstimateError(f"{cell} not in {path}")
    end = text.find("\n  cell (", start + 1)
    return text[start : end if end > 0 else len(text)]


def liberty_leakage(block, when, cell, path):
    for group in re.findall(r"leakage_power\s*\(\)\s*\{(.*?)\}", block, re.S):
        value = re.search(rf"value\s*:\s*({NUMBER})\s*;", group)
        state = re.search(r"when\s*:\s*\"([^\"]*)\"", group)
        pin = re.search(r"related_pg_pin\s*:\s*(\w+)", group)
        if value and pin and pin.group(1) == "VDD" and (state.group(1) if state else None) == when:
            return float(value.group(1))
    raise EstimateError(f"no VDD leakage_power of {cell} when {when!r} in {path}")


def liberty_pin_capacitance(block, pin, cell, path):
    match = re.search(rf"pin \({pin}\)\s*\{{(.*?)\n    \}}", block, re.S)
    if not match:
        raise EstimateError(f"no pin {pin} of {cell} in {path}")
    values = {}
    for key in ("capacitance", "rise_capacitance", "fall_capacitance"):
        found = re.search(rf"\b{key}\s*:\s*({NUMBER})\s*;", match.group(1))
        if not found:
            raise EstimateError(f"no {key} on pin {pin} of {cell} in {path}")
        values[key] = float(found.group(1))
    return values


# lef

def cell_widths(lef_path, cells):
    widths = {}
    with open(lef_path) as lef:
        text = lef.read()
    for cell in cells:
        match = re.search(rf"MACRO {re.escape(cell)}\s.*?SIZE\s+({NUMBER})\s+BY\s+({NUMBER})", text, re.S)
        if not match:
            raise EstimateError(f"no SIZE of {cell} in {lef_path}")
        width, height = float(match.group(1)), float(match.group(2))
        if abs(height - ROW_HEIGHT) > 1e-6:
            raise EstimateError(f"{cell} is {height} um high in {lef_path}, not one {ROW_HEIGHT} um row")
        widths[cell] = width
    return widths


# deck

class Deck:
    def __init__(self, blocks, vdd):
        self.blocks = blocks
        self.vdd = vdd
        self.elements = []
        self.operating = []
        self.small_signal = []

    def instance(self, name, cell, nodes):
        # nodes by pin name, placed in the order of the subcircuit's own pins
        ports = [port.upper() for port in self.blocks[cell][0].split()[2:]]
        if sorted(ports) != sorted(nodes):
            raise EstimateError(f"{cell} has pins {' '.join(ports)}, not {' '.join(sorted(nodes))}")
        self.elements.append(f"{name} {' '.join(nodes[port] for port in ports)} {cell}_dc")

    def source(self, name, node, level, ac=False):
        self.elements.append(f"{name} {node} 0 dc {level:g}{' ac 1' if ac else ''}")

    def report(self, label, expression, small_signal=False):
        vector = f"result{len(self.operating) + len(self.small_signal)}"
        lines = [f"let {vector} = {expression}", f'echo "{label} $&{vector}"']
        (self.small_signal if small_signal else self.operating).extend(lines)

    def gates(self, cell, instance, devices):
        for device in devices:
            name, gate, model = device[0], device[2].lower(), device[5].lower()
            self.report(f"GATE {cell} {instance} {name} {model}", f"v({instance}.{gate})")

    def write(self, path, models, temperature):
        analysis = [f"ac lin 1 {FREQUENCY:g} {FREQUENCY:g}", *self.small_signal] if self.small_signal else []
        lines = [
            f"* {os.path.basename(os.path.dirname(path))}",
            f".include {models}",
            ".include cells.sp",
            f".temp {temperature:g}",
            OPTIONS,
            "",
            *self.elements,
            "",
            ".control",
            "op",
            *self.operating,
            *analysis,
            'echo "DONE"',
            ".endc",
            ".end",
            "",
        ]
        with open(path, "w") as deck:
            deck.write("\n".join(lines))


def run_deck(folder, name, ngspice):
    started = time.monotonic()
    result = subprocess.run(
        [ngspice, "-b", f"{name}.sp"], cwd=folder, capture_output=True, text=True, timeout=120
    )
    output = result.stdout + result.stderr
    with open(os.path.join(folder, f"{name}.log"), "w") as log:
        log.write(output)
    errors = [
        line for line in output.splitlines()
        if re.search(r"\berror\b|can't find|could not|failed|aborted", line, re.I)
    ]
    if result.returncode != 0 or errors:
        shown = "\n  ".join(errors[:8]) or "(no error line)"
        raise EstimateError(f"ngspice failed on {name}.sp in {folder} (exit {result.returncode}):\n  {shown}")
    if "DONE" not in output.split():
        raise EstimateError(f"ngspice did not finish {name}.sp in {folder}")
    return output, time.monotonic() - started


def parse_value(text, key, folder):
    match = re.search(rf"^{re.escape(key)} (\S+)\s*$", text, re.M)
    if not match:
        raise EstimateError(f"no '{key}' in the ngspice output of {folder}")
    if not re.fullmatch(NUMBER, match.group(1)):
        raise EstimateError(f"'{key}' is '{match.group(1)}' in the ngspice output of {folder}")
    value = float(match.group(1))
    if not math.isfinite(value):
        raise EstimateError(f"'{key}' is not finite in {folder}")
    return value


def check_state(text, cell, vdd, folder):
    # the cross-coupled pair must hold every nmos gate high and every pmos gate low
    gates = re.findall(rf"^GATE {re.escape(cell)} (\S+) (\S+) (\S+) (\S+)\s*$", text, re.M)
    if not gates:
        raise EstimateError(f"no gate voltages of {cell} in {folder}")
    worst = 0.0
    for instance, device, model, value in gates:
        if not re.fullmatch(NUMBER, value):
            raise EstimateError(f"gate of {device} in {instance} ({cell}) is '{value}' in {folder}")
        off = vdd - float(value) if model.startswith("nmos") else float(value)
        if off > 0.1 * vdd:
            raise EstimateError(f"{cell} settled with {device} ({model}) gate at {value} V in {folder}")
        worst = max(worst, off)
    return worst


def supply_currents(text, label, folder):
    """The static current of a cell into VDD and out of VSS.

    Summed at VDD, the device currents carry the rounding of voltages near 0.7 V, which
    comes to a few pA in the larger decap cells; at VSS they scale with the number of devices
    to the last digit. The two must still agree roughly.
    """
    into = parse_value(text, f"{label} VDD", folder)
    out = parse_value(text, f"{label} VSS", folder)
    if abs(into - out) > max(CURRENT_AGREEMENT, 0.2 * abs(out)):
        raise EstimateError(f"{label}: {into:g} A into VDD but {out:g} A out of VSS in {folder}")
    return into, out


# one flavour at one corner

def simulate(job):
    flavour, corner, settings = job
    folder = os.path.join(settings["work"], f"{flavour}_{corner}")
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, ".spiceinit"), "w") as init:
        init.write(f"osdi {settings['osdi']}\n")

    netlist = need_file(os.path.join(settings["netlist_dir"], f"asap7sc7p5t_28_{flavour}.sp"), "cell netlist")
    models = need_file(os.path.join(settings["models"], "ngspice", f"7nm_{corner}.pm"), "model card")
    if settings["without_gate_current"]:
        with open(models) as card:
            text, count = re.subn(r"igcmod\s*=\s*1", "igcmod  = 0", card.read())
        if count == 0:
            raise EstimateError(f"no igcmod = 1 in {models}")
        models = os.path.join(folder, os.path.basename(models))
        with open(models, "w") as card:
            card.write(text)

    inverter_path = liberty_file(settings["liberty_dir"], "INVBUF", flavour, corner)
    inverter_text = read_liberty(inverter_path)
    corner_values = liberty_header(inverter_text, inverter_path)
    vdd = corner_values["voltage"]

    cells = [cell_name(base, flavour) for base in settings["cells"]]
    sanity = (cell_name("INVx1", flavour), cell_name("TIELOx1", flavour)) if flavour == "R" else ()
    blocks = read_subcircuits(netlist, cells + list(sanity))
    merged = {cell: merged_subcircuit(blocks, cell) for cell in cells + list(sanity)}
    with open(os.path.join(folder, "cells.sp"), "w") as out:
        out.write("\n".join(text for text, _ in merged.values()))

    # one deck a cell: put together, some corners fail to converge
    decks = {}
    for index, cell in enumerate(cells):
        deck = decks[f"cell_{index}"] = Deck(blocks, vdd)
        deck.source(f"vdd{index}", f"dd{index}", vdd, ac=True)
        deck.source(f"vss{index}", f"ss{index}", 0)
        deck.instance(f"xcell{index}", cell, {"VDD": f"dd{index}", "VSS": f"ss{index}"})
        deck.report(f"LEAK {cell} VDD", f"-i(vdd{index})")
        deck.report(f"LEAK {cell} VSS", f"i(vss{index})")
        deck.gates(cell, f"xcell{index}", merged[cell][1])
        deck.report(f"SUSCEPTANCE {cell}", f"imag(-i(vdd{index}))", small_signal=True)

    if sanity:
        inverter, tie = sanity
        deck = decks["sanity"] = Deck(blocks, vdd)
        for state, level in (("low", 0.0), ("high", vdd)):
            deck.source(f"vinv_{state}", f"inv_{state}", vdd)
            deck.source(f"vinvss_{state}", f"invss_{state}", 0)
            deck.source(f"va_{state}", f"a_{state}", level, ac=True)
            deck.instance(f"xinv_{state}", inverter,
                          {"VDD": f"inv_{state}", "VSS": f"invss_{state}", "A": f"a_{state}", "Y": f"y_{state}"})
            deck.report(f"INVLEAK {state} VDD", f"-i(vinv_{state})")
            deck.report(f"INVLEAK {state} VSS", f"i(vinvss_{state})")
            deck.report(f"INPUT {state}", f"imag(-i(va_{state}))", small_signal=True)
        deck.source("vtie", "tie", vdd)
        deck.source("vtiess", "tiess", 0)
        deck.instance("xtie", tie, {"VDD": "tie", "VSS": "tiess", "L": "tie_out"})
        deck.report("TIELEAK VDD", "-i(vtie)")
        deck.report("TIELEAK VSS", "i(vtiess)")

    output = ""
    seconds = 0.0
    runs = len(decks)
    for name, deck in decks.items():
        deck.write(os.path.join(folder, f"{name}.sp"), models, corner_values["temperature"])
        text, taken = run_deck(folder, name, settings["ngspice"])
        output += text
        seconds += taken

    omega = 2 * math.pi * FREQUENCY
    rows = []
    for base, cell in zip(settings["cells"], cells):
        into, current = supply_currents(output, f"LEAK {cell}", folder)
        susceptance = parse_value(output, f"SUSCEPTANCE {cell}", folder)
        if current < -CURRENT_AGREEMENT or susceptance <= 0:
            raise EstimateError(f"{cell} at {corner}: current {current:g} A, susceptance {susceptance:g} S")
        rows.append({
            "cell": cell,
            "base": base,
            "flavour": flavour,
            "corner": corner,
            "voltage_v": vdd,
            "temperature_c": corner_values["temperature"],
            "capacitance_ff": susceptance / omega * 1e15,
            "leakage_nw": current * vdd * 1e9,
            "vdd_side_nw": into * vdd * 1e9,
            "gate_margin_v": check_state(output, cell, vdd, folder),
        })

    comparison = None
    if sanity:
        inverter, tie = sanity
        tie_path = liberty_file(settings["liberty_dir"], "SIMPLE", flavour, corner)
        tie_text = read_liberty(tie_path)
        tie_header = liberty_header(tie_text, tie_path)
        if tie_header["voltage"] != vdd or tie_header["temperature"] != corner_values["temperature"]:
            raise EstimateError(f"{tie_path} and {inverter_path} disagree on the corner")
        inverter_block = liberty_cell(inverter_text, inverter, inverter_path)
        tie_block = liberty_cell(tie_text, tie, tie_path)
        to_nw = corner_values["leakage_to_nw"]
        comparison = {
            "corner": corner,
            "input_low_ff": parse_value(output, "INPUT low", folder) / omega * 1e15,
            "input_high_ff": parse_value(output, "INPUT high", folder) / omega * 1e15,
            "liberty_rise_ff": liberty_pin_capacitance(inverter_block, "A", inverter, inverter_path)["rise_capacitance"],
            # from VDD, as the Liberty has it: with A high, VSS also takes the input's gate current
            "inv_low_nw": supply_currents(output, "INVLEAK low", folder)[0] * vdd * 1e9,
            "inv_high_nw": supply_currents(output, "INVLEAK high", folder)[0] * vdd * 1e9,
            "liberty_inv_low_nw": liberty_leakage(inverter_block, "(!A * Y)", inverter, inverter_path) * to_nw,
            "liberty_inv_high_nw": liberty_leakage(inverter_block, "(A * !Y)", inverter, inverter_path) * to_nw,
            "tie_nw": supply_currents(output, "TIELEAK", folder)[0] * vdd * 1e9,
            "liberty_tie_nw": liberty_leakage(tie_block, "!L", tie, tie_path) * tie_header["leakage_to_nw"],
        }
    return rows, comparison, seconds, runs


# report

def ratio(simulated, liberty):
    if liberty == 0:
        raise EstimateError("a Liberty reference value is zero")
    return simulated / liberty


def print_comparison(comparisons):
    print("INVx1_ASAP7_75t_R input capacitance (fF), simulated against the Liberty rise_capacitance")
    print(f"{'corner':<7}{'A low':>9}{'A high':>9}{'mean':>9}{'liberty':>9}{'ratio':>8}")
    for item in comparisons:
        mean = (item["input_low_ff"] + item["input_high_ff"]) / 2
        print(
            f"{item['corner']:<7}{item['input_low_ff']:9.4f}{item['input_high_ff']:9.4f}{mean:9.4f}"
            f"{item['liberty_rise_ff']:9.4f}{ratio(mean, item['liberty_rise_ff']):8.3f}"
        )
    print()
    print("leakage from VDD (pW), simulated against the Liberty leakage_power")
    print(f"{'corner':<7}{'state':<22}{'simulated':>11}{'liberty':>11}{'ratio':>8}")
    for item in comparisons:
        for label, simulated, liberty in (
            ("INVx1 A=0", item["inv_low_nw"], item["liberty_inv_low_nw"]),
            ("INVx1 A=1", item["inv_high_nw"], item["liberty_inv_high_nw"]),
            ("TIELOx1", item["tie_nw"], item["liberty_tie_nw"]),
        ):
            print(
                f"{item['corner']:<7}{label:<22}{simulated * 1e3:11.3f}{liberty * 1e3:11.3f}"
                f"{ratio(simulated, liberty):8.3f}"
            )


def write_csv(path, rows, sources):
    columns = (
        "cell", "flavour", "corner", "voltage_v", "temperature_c",
        "capacitance_ff", "leakage_nw", "width_um", "capacitance_ff_per_um2",
    )
    folder = os.path.dirname(path)
    if folder:
        os.makedirs(folder, exist_ok=True)
    with open(path, "w") as out:
        out.write(f"# generated by scripts/decap_estimate.py from {', '.join(sources)}\n")
        out.write(",".join(columns) + "\n")
        for row in rows:
            out.write(
                f"{row['cell']},{row['flavour']},{row['corner']},{row['voltage_v']:g},{row['temperature_c']:g},"
                f"{row['capacitance_ff']:.4f},{row['leakage_nw']:.4e},{row['width_um']:g},"
                f"{row['capacitance_ff_per_um2']:.4f}\n"
            )


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--cells", nargs="+", default=list(DECAPS))
    parser.add_argument("--flavours", nargs="+", default=list(FLAVOURS), choices=FLAVOURS)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    parser.add_argument("--netlist-dir", default=os.path.join(PDK, "netlist"))
    parser.add_argument("--models", default=os.path.join(PDK, "models"))
    parser.add_argument("--liberty-dir", default=os.path.join(PLATFORM, "lib", "NLDM"))
    parser.add_argument("--lef", default=os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_R_1x_220121a.lef"))
    parser.add_argument("--output", default="flow/decap_estimate.csv")
    parser.add_argument("--work-dir", help="keep the decks and logs here; a temporary folder otherwise")
    parser.add_argument("--without-gate-current", action="store_true",
                        help="set igcmod = 0 in a copy of the model cards, to show the share of gate tunnelling")
    parser.add_argument("--jobs", type=int, default=min(9, os.cpu_count() or 1))
    args = parser.parse_args()

    started = time.monotonic()
    ngspice = shutil.which("ngspice")
    if not ngspice:
        fail("ngspice is not on PATH")

    work = args.work_dir or tempfile.mkdtemp(prefix="decap_estimate_")
    os.makedirs(work, exist_ok=True)
    try:
        settings = {
            "cells": args.cells,
            "netlist_dir": args.netlist_dir,
            "models": args.models,
            "liberty_dir": args.liberty_dir,
            "osdi": need_file(os.path.join(args.models, "osdi", "bsimcmg.osdi"), "OSDI model"),
            "ngspice": ngspice,
            "work": work,
            "without_gate_current": args.without_gate_current,
        }
        jobs = [(flavour, corner, settings) for flavour in args.flavours for corner in args.corners]
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            results = list(pool.map(simulate, jobs))
        widths = cell_widths(need_file(args.lef, "LEF"), [cell_name(base, "R") for base in args.cells])
    except (EstimateError, OSError, subprocess.SubprocessError) as error:
        fail(str(error))
    finally:
        if not args.work_dir:
            shutil.rmtree(work, ignore_errors=True)

    rows = []
    comparisons = []
    for found, comparison, _, _ in results:
        for row in found:
            row["width_um"] = widths[cell_name(row["base"], "R")]
            row["capacitance_ff_per_um2"] = row["capacitance_ff"] / (row["width_um"] * ROW_HEIGHT)
        rows += found
        if comparison:
            comparisons.append(comparison)
    rows.sort(key=lambda row: (args.cells.index(row["base"]), FLAVOURS.index(row["flavour"]),
                               CORNERS.index(row["corner"])))

    sources = [
        os.path.join(args.netlist_dir, "asap7sc7p5t_28_{" + ",".join(args.flavours) + "}.sp"),
        os.path.join(args.models, "ngspice", "7nm_{" + ",".join(args.corners) + "}.pm")
        + (" with igcmod = 0" if args.without_gate_current else ""),
        os.path.join(args.models, "osdi", "bsimcmg.osdi"),
        os.path.join(args.liberty_dir, "asap7sc7p5t_INVBUF_*_nldm_* headers"),
        args.lef,
    ]
    try:
        write_csv(args.output, rows, sources)
    except OSError as error:
        fail(str(error))

    print(f"{'cell':<22}{'corner':<7}{'V':>6}{'C':>6}{'cap fF':>10}{'fF/um2':>9}{'leak pW':>10}"
          f"{'at VDD pW':>11}{'gate off V':>12}")
    for row in rows:
        print(
            f"{row['cell']:<22}{row['corner']:<7}{row['voltage_v']:6.2f}{row['temperature_c']:6.0f}"
            f"{row['capacitance_ff']:10.4f}{row['capacitance_ff_per_um2']:9.3f}{row['leakage_nw'] * 1e3:10.3f}"
            f"{row['vdd_side_nw'] * 1e3:11.3f}{row['gate_margin_v']:12.2e}"
        )
    print()
    if comparisons:
        try:
            print_comparison(comparisons)
        except EstimateError as error:
            fail(str(error))
        print()
    simulated = sum(result[2] for result in results)
    runs = sum(result[3] for result in results)
    print(f"wrote {args.output}: {len(rows)} rows from {runs} ngspice runs "
          f"({simulated:.1f} s of simulation, {time.monotonic() - started:.1f} s in all)")


if __name__ == "__main__":
    main()
