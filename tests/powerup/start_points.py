#!/usr/bin/env python3
"""Name the flops whose power-up state the power-up bench sets or reports, in a routed netlist."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "mode_switch"))
import netlist_setup  # noqa: E402

# register, whether the bench needs it, RTL name
POINTS = [
    ("MBIST_START", True, r"u_ctl\.u_registers\.mbist_start"),
    ("REQUEST", True, r"u_mbist\.request"),
    ("CTL_SECOND", True, r"u_clk\.u_ctl_reset\.second_stage"),
    ("CORE_SECOND", True, r"u_clk\.u_core_reset\.second_stage"),
    ("MBIST_SECOND", True, r"u_clk\.u_mbist_reset\.second_stage"),
    ("HALT_SECOND", True, r"u_clk\.u_halt_sync\.second_stage"),
    ("PENDING", True, r"u_mbist\.pending"),
    ("RUN", True, r"u_mbist\.run"),
    ("DONE", True, r"u_mbist\.done"),
    ("REFUSED", True, r"u_mbist\.refused"),
    ("CTL_ENABLE", True, r"u_ctl\.u_registers\.ctl_enable"),
    ("SWITCH_READY", True, r"u_idle\.switch_ready"),
    ("START_DELAYED", False, r"u_mbist\.start_delayed"),
] + [(f"RUN_DELAY_{bit}", True, rf"u_clk\.u_divider\.run_delay\[{bit}\]") for bit in range(5)]
SUFFIX = r"(\$\w*|_reg)?"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--kit", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--spare", action="append", default=[], metavar="NAME=INSTANCE",
                        help="a register that a metal fix builds from a spare flop")
    args = parser.parse_args()

    blocks, _ = netlist_setup.read_models(args.kit)
    _, instances = netlist_setup.read_netlist(args.netlist)
    by_name = {name: (master, pins) for master, name, pins in instances}
    points = list(POINTS)
    for spare in args.spare:
        name, _, instance = spare.partition("=")
        points.append((name.upper(), True, re.escape(instance)))

    lines = []
    named = 0
    for macro, needed, pattern in points:
        found = [name for name in by_name if re.fullmatch(pattern + SUFFIX, name)
                 and netlist_setup.REGISTER.match(by_name[name][0])]
        if len(found) != 1:
            if needed or found:
                sys.exit(f"start_points: {len(found)} registers match {pattern}")
            continue
        master, pins = by_name[found[0]]
        twin = f"{netlist_setup.MASTER.match(master).group(1)}_ASAP7_75t_R"
        state = netlist_setup.FLOP_STATE.search(blocks.get(("module", twin), ""))
        if not state or state.group(1) != "int_fwire_IQN" or "QN" not in pins:
            sys.exit(f"start_points: {found[0]} ({master}) does not keep QN as its state")
        # the kit's flops keep QN, so a register value v is written as ~v
        lines.append(f"`define {macro}_STATE {netlist_setup.reference(found[0], state.group(1))}")
        lines.append(f"`define {macro} (~{netlist_setup.reference(found[0], 'QN')})")
        lines.append(f"`define {macro}_NAME \"{found[0]}\"")
        named += 1
    # every flop of the two functional legs, which a quiet start clears so that no leg passes a pulse
    legs = []
    for name, (master, pins) in sorted(by_name.items()):
        if name.startswith(tuple(netlist_setup.LEGS.values())) and netlist_setup.REGISTER.match(master) \
                and not master.startswith(("DLL", "DHL")):
            twin = f"{netlist_setup.MASTER.match(master).group(1)}_ASAP7_75t_R"
            state = netlist_setup.FLOP_STATE.search(blocks.get(("module", twin), ""))
            if not state or state.group(1) != "int_fwire_IQN":
                sys.exit(f"start_points: {name} ({master}) does not keep QN as its state")
            legs.append(f"`QUIET_LEG({netlist_setup.reference(name, state.group(1))})")
    if not legs:
        sys.exit("start_points: no flop in the legs")
    lines.append(f"`define LEG_FLOPS {len(legs)}")

    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    with open(os.path.join(os.path.dirname(os.path.abspath(args.output)), "quiet_legs.svh"), "w") as out:
        out.write("\n".join(legs) + "\n")
    print(f"start_points: {named} registers named in {args.output}, {len(legs)} leg flops")


if __name__ == "__main__":
    main()
