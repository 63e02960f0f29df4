#!/usr/bin/env python3
"""Prepare the routed netlist for the mode-switch run with back-annotated delays."""

import argparse
import glob
import os
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
BUFFER = re.compile(r"^(BUF|HB\d|INV|CKINV)")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
MASTER = re.compile(r"^([A-Za-z]\w*?)_ASAP7_75t_(R|L|SL)$")
BLOCK = re.compile(r"^(module|primitive)\s+(\w+).*?^end\1\b", re.M | re.S)
OUTPUTS = re.compile(r"^\s*output\s+(?:reg\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+);", re.M)
STATEMENT = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
FLOP_STATE = re.compile(r"^\s*altos_dff(?!\w*_err)\w*\s*\(\s*(\w+)\s*,", re.M)
RAMS = ("fakeram_256x64", "fakeram7_256x32", "fakeram_256x128")

# clock unit points, by the instance names that the layout keeps
MUX_OUTPUT = ("u_clk.u_mux.u_join", "Y")
CORE_ROOT = ("u_clk.u_mux.u_core_buffer", "Y")
CTL_ROOT = ("u_clk.u_divider.u_ctl_buffer", "Y")
# each leg's gated clock: the clock gate's output, or the inverted output of a latch and NAND gate
LEG_GATES = {
    "FULL_GCLK": [("u_clk.u_mux.u_full_leg.u_gate.u_icg", "GCLK", False), ("u_clk.u_mux.u_full_leg.u_gate.u_nand", "Y", True)],
    "RED_GCLK": [("u_clk.u_mux.u_red_leg.u_gate.u_icg", "GCLK", False), ("u_clk.u_mux.u_red_leg.u_gate.u_nand", "Y", True)],
    "SCAN_GCLK": [("u_clk.u_mux.u_scan_gate.u_icg", "GCLK", False), ("u_clk.u_mux.u_scan_gate.u_nand", "Y", True)],
}
# the functional legs, whose enable flops may have a clear
LEGS = {"FULL": "u_clk.u_mux.u_full_leg.", "RED": "u_clk.u_mux.u_red_leg."}
LEG_LATCHES = {"FULL_LATCHED": ("u_clk.u_mux.u_full_leg.u_gate.u_latch", "Q"), "RED_LATCHED": ("u_clk.u_mux.u_red_leg.u_gate.u_latch", "Q")}
ASYNC_PINS = ("RESETN", "SETN", "RESET", "SET")
STATUS_FLOPS = {
    "FULL_ENABLE": r"u_clk\.u_mux\.u_full_leg\.enable",
    "RED_ENABLE": r"u_clk\.u_mux\.u_red_leg\.enable",
    "FULL_STOP_SEEN": r"u_clk\.full_stop_seen",
    "RED_STOP_SEEN": r"u_clk\.red_stop_seen",
    "SWITCH_PENDING": r"u_clk\.switch_pending",
    "CLOCK_SELECT": r"u_clk\.clock_select",
    "CORE_IN_RESET": r"u_clk\.core_in_reset",
    "CORE_RST_N_SYNC": r"u_clk\.u_core_reset\.second_stage",
    "CTL_RST_N_SYNC": r"u_clk\.u_ctl_reset\.second_stage",
}


def reference(instance, pin):
    if re.fullmatch(r"\w+", instance):
        return f"dut.{instance}.{pin}"
    return f"dut.\\{instance} .{pin}"


def net_reference(net):
    return f"dut.{net} " if net.startswith("\\") else f"dut.{net}"


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_models(kit_dir):
    blocks = {}
    outputs = {}
    for path in sorted(glob.glob(os.path.join(kit_dir, "asap7sc7p5t_*_RVT_*.v"))):
        with open(path) as model:
            text = model.read()
        for match in BLOCK.finditer(text):
            kind, name = match.group(1), match.group(2)
            blocks.setdefault((kind, name), match.group(0))
            if kind == "module":
                outputs[name] = {port.strip() for group in OUTPUTS.findall(match.group(0)) for port in group.split(",")}
    return blocks, outputs


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    body = text[text.index(";") + 1:]
    instances = []
    kept = []
    for statement in body.split(";"):
        match = STATEMENT.match(statement)
        if not match or match.group(1) in ("input", "output", "inout", "wire", "assign", "module"):
            kept.append(statement)
            continue
        master, name, pins = match.groups()
        if PHYSICAL.match(master):
            continue
        kept.append(statement)
        instances.append((master, unescape(name), dict(CONNECTION.findall(pins))))
    return text[:text.index(";") + 1] + ";".join(kept), instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out_dir")
    parser.add_argument("--kit", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--rams", required=True, help="folder of the memory models")
    args = parser.parse_args()
    args.out_dir = os.path.abspath(args.out_dir)
    args.rams = os.path.abspath(args.rams)

    for path in [args.netlist] + [os.path.join(args.rams, ram + ".v") for ram in RAMS]:
        if not os.path.isfile(path):
            sys.exit(f"netlist_setup: missing input {path}")
    blocks, outputs = read_models(args.kit)
    if not blocks:
        sys.exit(f"netlist_setup: no cell models in {args.kit}")
    for ram in RAMS:
        with open(os.path.join(args.rams, ram + ".v")) as model:
            outputs[ram] = {port.strip() for group in OUTPUTS.findall(model.read()) for port in group.split(",")}
    text, instances = read_netlist(args.netlist)
    os.makedirs(args.out_dir, exist_ok=True)

    # one model per master, the kit's RVT model under each flavour's name
    masters = {master for master, _, _ in instances}
    missing = []
    with open(os.path.join(args.out_dir, "cells.v"), "w") as cells:
        for (kind, name), block in blocks.items():
            if kind == "primitive":
                cells.write(block + "\n\n")
        for master in sorted(masters):
            match = MASTER.match(master)
            if not match:
                if master not in RAMS:
                    missing.append(master)
                continue
            twin = f"{match.group(1)}_ASAP7_75t_R"
            if ("module", twin) not in blocks:
                missing.append(master)
                continue
            outputs[master] = outputs[twin]
            block = re.sub(rf"^module\s+{twin}\b", f"module {master}", blocks[("module", twin)])
            cells.write(f"`timescale 1ns/1fs\n`celldefine\n{block}\n`endcelldefine\n\n")
    if missing:
        sys.exit(f"netlist_setup: no model for {', '.join(sorted(missing))}")
    with open(os.path.join(args.out_dir, "cwb.v"), "w") as out:
        out.write(text)

    # nets and their sinks
    by_name = {name: (master, pins) for master, name, pins in instances}
    sinks = {}
    for master, name, pins in instances:
        for pin, net in pins.items():
            if net and pin not in outputs.get(master, ()):
                sinks.setdefault(net, []).append((master, name, pin))

    def net_of(point):
        instance, pin = point
        if instance not in by_name or pin not in by_name[instance][1]:
            sys.exit(f"netlist_setup: no pin {instance}/{pin} in the netlist")
        return by_name[instance][1][pin]

    # nets driven by tie cells
    tied = {pins[pin] for master, _, pins in instances if master.startswith("TIE") for pin in outputs.get(master, ())
            if pin in pins}
    tied_high = {pins["H"] for master, _, pins in instances if master.startswith("TIEHI") and "H" in pins}

    # leaves of the clk_core tree, one clock pin on every net that reaches registers
    leaves = {}
    stops = set()
    queue = [net_of(MUX_OUTPUT)]
    seen = set(queue)
    while queue:
        net = queue.pop()
        for master, name, pin in sinks.get(net, []):
            base = MASTER.match(master).group(1) if MASTER.match(master) else master
            if base.startswith("ICG") and pin == "CLK":
                following = by_name[name][1].get("GCLK")
            elif BUFFER.match(base):
                following = by_name[name][1].get("Y")
            else:
                following = None
                if (REGISTER.match(base) and pin == "CLK") or (master in RAMS and pin == "clk"):
                    leaves.setdefault(net, (name, pin))
                else:
                    stops.add(f"{name}/{pin}")
            if following and following not in seen:
                seen.add(following)
                queue.append(following)
    if not leaves:
        sys.exit("netlist_setup: the clk_core tree reaches no register")

    # The state net inside each flop, which a run sets to a drawn value before the first clock edge, as
    # silicon powers up: the legs' flops first, then every other flop of the block.
    def state_of(name, master):
        twin = f"{MASTER.match(master).group(1)}_ASAP7_75t_R"
        state = FLOP_STATE.search(blocks[("module", twin)])
        if not state:
            sys.exit(f"netlist_setup: no state net in the model of {master}")
        return reference(name, state.group(1))

    def is_flop(master):
        return MASTER.match(master) and REGISTER.match(master) and not master.startswith(("DLL", "DHL"))

    start_cells = []
    for leg, prefix in LEGS.items():
        flops = sorted((name, master) for master, name, _ in instances if name.startswith(prefix) and is_flop(master))
        if not flops:
            sys.exit(f"netlist_setup: no flop in the {leg.lower()} leg")
        start_cells += [state_of(name, master) for name, master in flops]
    # The divider flop drives clk_ctl, so a drawn value set after time zero could give clk_ctl a rising
    # edge that silicon does not have. It is set to hold clk_ctl low instead.
    legs = tuple(LEGS.values())
    divider = "u_clk.u_divider.u_divider_flop"
    block_flops = sorted((name, master) for master, name, _ in instances
                         if not name.startswith(legs) and name != divider and is_flop(master))
    if not block_flops:
        sys.exit("netlist_setup: no flop outside the legs")
    start_cells += [state_of(name, master) for name, master in block_flops]
    if divider not in by_name or not by_name[divider][0].startswith("DFFHQN"):
        sys.exit(f"netlist_setup: no {divider} with an inverted output")
    start_low = [state_of(divider, by_name[divider][0])]

    # Every flop with a clear or set pin that no tie cell holds. The simulator keeps a value written
    # against a held clear, which silicon never does, so the testbench reads these pins when it writes
    # the start state and writes the held state where one is held. The kit's only such flop keeps Q
    # inverted in its state net, which a clear (RESETN) sets and a set (SETN) clears.
    async_flops = []
    for name, (master, pins) in sorted(by_name.items()):
        if not is_flop(master):
            continue
        used = [pin for pin in ASYNC_PINS if pin in pins and pins[pin] not in tied_high
                and not re.fullmatch(r"\d*'b1", pins[pin])]
        if not used:
            continue
        state = state_of(name, master)
        if set(used) - {"RESETN", "SETN"} or not state.endswith("IQN"):
            sys.exit(f"netlist_setup: no start state rule for {name} ({master}, pins {' '.join(used)})")
        clear = reference(name, "RESETN") if "RESETN" in pins else "1'b1"
        preset = reference(name, "SETN") if "SETN" in pins else "1'b1"
        async_flops.append((name, master, state, clear, preset, {pin: pins[pin] for pin in used}))

    # probes for the testbench
    with open(os.path.join(args.out_dir, "probes.svh"), "w") as probes:
        probes.write(f"`define MUX_OUTPUT {reference(*MUX_OUTPUT)}\n")
        probes.write(f"`define CORE_ROOT {reference(*CORE_ROOT)}\n")
        probes.write(f"`define CTL_ROOT {reference(*CTL_ROOT)}\n")
        for macro, candidates in LEG_GATES.items():
            found = [(instance, pin, inverted) for instance, pin, inverted in candidates if instance in by_name]
            if len(found) != 1:
                sys.exit(f"netlist_setup: no single gate for {macro} among {[c[0] for c in candidates]}")
            instance, pin, inverted = found[0]
            net_of((instance, pin))
            point = reference(instance, pin)
            probes.write(f"`define {macro} {'(~' + point + ')' if inverted else point}\n")
        for macro, pattern in STATUS_FLOPS.items():
            found = [name for name in by_name
                     if re.fullmatch(pattern + r"(\$\w*|_reg)?", name) and re.match(r"(DFF|SDF|ASYNC)", by_name[name][0])]
            if len(found) != 1:
                sys.exit(f"netlist_setup: {len(found)} registers match {pattern}")
            pins = by_name[found[0]][1]
            if "QN" in pins:
                probes.write(f"`define {macro} (~{reference(found[0], 'QN')})\n")
            elif "Q" in pins:
                probes.write(f"`define {macro} {reference(found[0], 'Q')}\n")
            else:
                sys.exit(f"netlist_setup: no output on {found[0]}")
        for macro, point in LEG_LATCHES.items():
            probes.write(f"`define {macro} {net_reference(net_of(point))}\n")

        # The clear of a leg's enable flop, where it has one: the asynchronous pin not held by a tie cell.
        for leg, prefix in LEGS.items():
            found = [name for name in by_name
                     if re.fullmatch(re.escape(prefix) + r"enable(\$\w*|_reg)?", name) and is_flop(by_name[name][0])]
            pins = by_name[found[0]][1]
            clears = [pin for pin in ASYNC_PINS if pin in pins and pins[pin] not in tied and not re.fullmatch(r"\d*'b[01]", pins[pin])]
            if len(clears) > 1:
                sys.exit(f"netlist_setup: {found[0]} has {len(clears)} asynchronous pins in use")
            if clears:
                probes.write(f"`define {leg}_ENABLE_CLEAR {reference(found[0], clears[0])}\n")
                probes.write(f"`define {leg}_ENABLE_NAME \"dut.{found[0]}\"\n")
        probes.write(f"`define LEAF_COUNT {len(leaves)}\n")
    with open(os.path.join(args.out_dir, "start_low.svh"), "w") as out:
        out.writelines(f"`START_LOW({cell})\n" for cell in start_low)
    with open(os.path.join(args.out_dir, "start_async.svh"), "w") as out:
        out.writelines(f"`START_ASYNC(\"{name}\", {state}, {clear}, {preset})\n"
                       for name, _, state, clear, preset, _ in async_flops)
    with open(os.path.join(args.out_dir, "async_flops.txt"), "w") as out:
        for name, master, _, _, _, used in async_flops:
            out.write(f"{name} {master} {' '.join(f'{pin}={net}' for pin, net in used.items())}\n")
    with open(os.path.join(args.out_dir, "start_cells.svh"), "w") as out:
        out.writelines(f"`START_CELL({cell})\n" for cell in start_cells)
    with open(os.path.join(args.out_dir, "leaves.svh"), "w") as out:
        for index, net in enumerate(sorted(leaves)):
            out.write(f"assign leaf[{index}] = {reference(*leaves[net])};\n")

    with open(os.path.join(args.out_dir, "files.f"), "w") as files:
        files.write(f"+incdir+{args.out_dir}\n")
        files.write(os.path.join(args.out_dir, "cells.v") + "\n")
        for ram in RAMS:
            files.write(os.path.join(args.rams, ram + ".v") + "\n")
        files.write(os.path.join(args.out_dir, "cwb.v") + "\n")
    print(f"netlist_setup: {len(instances)} cells, {len(leaves)} leaf nets of clk_core, {len(async_flops)} flops with a"
          f" clear or set, stops {' '.join(sorted(stops))}")


if __name__ == "__main__":
    main()
