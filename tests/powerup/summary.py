#!/usr/bin/env python3
"""Judge the power-up runs on the routed netlist and count the failures by cause."""

import argparse
import collections
import glob
import os
import re
import sys

RELEASE = re.compile(r"^powerup: release at ([0-9.]+) ps")
VIOLATION = re.compile(r"^timing violation: (\S+) (\S+) at ([0-9.]+) ps, reference (\d+) fs, event (\d+) fs")
START = re.compile(r"^release: (.*)$")
EDGES_BEFORE = re.compile(r"^powerup: (\d+) clk_core and (\d+) clk_ctl_out edges before the release")
FIGURE = re.compile(r"^FIGURE (\w+) (-?\d+)")

# Synchronizer first stages take asynchronous inputs by design. Before the release the power-up may also
# violate the checks of a reset synchronizer's second stage and of the legs' enable flops against their clear.
ALWAYS_EXEMPT = re.compile(r"^dut\.u_clk\..*first_stage")
POWER_UP_EXEMPT = re.compile(r"^dut\.u_clk\.(u_(core_reset|ctl_reset|mbist_reset|halt_sync)\.second_stage"
                             r"|u_mux\.u_(full|red)_leg\.enable)")

# A request taken on E1 (edge 6) is cleared by the controller's reset at E2 (edge 7) and leaves no trace.
CORE_RESET_END = 7
EVENTS = [
    ("self-test run after the reset", "run started"),
    ("self-test request refused after the reset", "request refused"),
]
ERRORS = [
    ("MBIST_STATUS or MBIST_FAIL not 0", r"MBIST_(STATUS|FAIL)[^,]* read"),
    ("AXI ready or valid before the control reset ended", r"before the control reset has ended"),
    ("in_ready before the core reset ended", r"before the core reset has ended"),
    ("cw_valid or ncp_valid raised", r"cw_valid \S+, ncp_valid \S+, not 0"),
    ("credit counters not at CREDIT_INIT", r"CREDIT\[\d\] at the end read"),
    ("STATUS not idle and switch_ready at the end", r"(?<!MBIST_)STATUS at the end read"),
    ("in_ready low after its bound", r"in_ready 0, not 1"),
    ("unknown output or read", r"unknown|[xX]{2}"),
]


def judge(stem):
    with open(stem + ".status") as status:
        result, seconds, corner, mode, name, full, red = status.read().split()
    log = open(stem + ".log", errors="replace").read() if os.path.exists(stem + ".log") else ""
    lines = log.splitlines()
    errors = [line for line in lines if line.startswith("ERROR: ")]
    run = {"corner": corner, "mode": mode, "name": name, "full": full, "red": red, "seconds": int(seconds),
           "causes": [], "log": stem + ".log", "start": "", "before": None, "figures": {}}

    release = None
    counted = []
    for line in lines:
        match = RELEASE.match(line)
        if match:
            release = float(match.group(1)) * 1000.0
        match = START.match(line)
        if match:
            run["start"] = match.group(1)
        match = EDGES_BEFORE.match(line)
        if match:
            run["before"] = (int(match.group(1)), int(match.group(2)))
        match = FIGURE.match(line)
        if match:
            run["figures"][match.group(1)] = int(match.group(2))
        match = VIOLATION.match(line)
        if match:
            instance = re.sub(r"^.*?\.dut\.", "dut.", match.group(2))
            early = release is not None and int(match.group(4)) < release and int(match.group(5)) < release
            if not (ALWAYS_EXEMPT.match(instance) or (early and POWER_UP_EXEMPT.match(instance))):
                counted.append(line)
    run["violations"] = counted

    verdict = re.findall(r"^POWERUP (PASS|FAIL)", log, re.M)
    if result in ("124", "137"):
        run["causes"].append(f"time-out after {seconds} s")
    elif not verdict:
        run["causes"].append(f"simulator exit {result} with no verdict")
    elif "sim_sdf: SDF annotation complete" not in log:
        run["causes"].append("SDF annotation not confirmed")
    else:
        for cause, event in EVENTS:
            edges = re.findall(rf"^mbist: {event} at edge (\d+)", log, re.M)
            if any(int(edge) > CORE_RESET_END for edge in edges):
                run["causes"].append(cause)
        for cause, pattern in ERRORS:
            if any(re.search(pattern, line) for line in errors):
                run["causes"].append(cause)
        if counted:
            run["causes"].append(f"{len(counted)} timing violations after the release")
        if verdict[-1] != "PASS" and not run["causes"]:
            run["causes"].append(re.sub(r"^ERROR: \S+ ", "", errors[0]) if errors else "no error line")
        elif verdict[-1] == "PASS" and result != "0":
            run["causes"].append(f"simulator exit {result}")
    return run


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs")
    parser.add_argument("--seconds", type=int, default=0)
    args = parser.parse_args()

    stems = sorted(name[:-len(".status")] for name in glob.glob(os.path.join(args.runs, "*.status")))
    if not stems:
        print("powerup_netlist: FAIL (no run)")
        return 1
    runs = [judge(stem) for stem in stems]

    def kind(run):
        return {"seed": "drawn", "quiet": "quiet"}.get(run["name"].split("_")[0], "named")

    def start_value(run, name):
        match = re.search(rf"\b{name} (\S)", run["start"])
        return match.group(1) if match else "?"

    for run in runs:
        if run["causes"]:
            before = run["before"]
            edges = f", {before[0]} clk_core and {before[1]} clk_ctl edges before the release" if before else ""
            print(f"powerup_netlist {run['corner']} {run['mode']} {run['name']} (phase {run['full']} of clk_full, "
                  f"{run['red']} of clk_red): FAIL ({'; '.join(run['causes'])}), see {run['log']}")
            print(f"    at the release: {run['start']}{edges}")
            for line in run["violations"][:5]:
                print(f"    {line}")

    # tallies
    print("powerup: runs that pass by corner and mode (drawn, quiet legs, named starts)")
    groups = collections.OrderedDict()
    for run in runs:
        group = groups.setdefault((run["corner"], run["mode"]), collections.OrderedDict(
            (name, [0, 0]) for name in ("drawn", "quiet", "named")))
        group[kind(run)][0] += 1
        group[kind(run)][1] += bool(run["causes"])
    for (corner, mode), group in groups.items():
        print(f"    {corner} {mode}: " + ", ".join(f"{name} {count - failed} of {count}"
                                                   for name, (count, failed) in group.items() if count))

    causes = collections.Counter(cause for run in runs for cause in run["causes"])
    for cause, count in causes.most_common():
        print(f"powerup: {count} runs with {cause}")

    phases = collections.defaultdict(lambda: [0, 0])
    for run in runs:
        if kind(run) != "named":
            phases[(run["full"], run["red"])][0] += 1
            phases[(run["full"], run["red"])][1] += bool(run["causes"])
    print("powerup: drawn and quiet runs failed by release phase (clk_full/clk_red): " + ", ".join(
        f"{full}/{red} {failed} of {count}" for (full, red), (count, failed) in sorted(phases.items())))

    # the start states behind the failures
    drawn = [run for run in runs if kind(run) != "named" and run["before"]]
    quiet = [run for run in drawn if run["before"][1] == 0]
    print(f"powerup: drawn and quiet runs with no clk_ctl edge before the release: {len(quiet)} of {len(drawn)}, "
          f"{sum(bool(run['causes']) for run in quiet)} failed; with an edge: "
          f"{sum(bool(run['causes']) for run in drawn if run['before'][1] > 0)} failed")
    symptoms = {
        "mbist_start": ("self-test", "with a self-test request"),
        "ctl_second": ("AXI", "with AXI outputs before the control reset ended"),
        "core_second": ("in_ready before|cw_valid", "with in_ready, cw_valid or ncp_valid before the core reset ended"),
    }
    for point, (pattern, text) in symptoms.items():
        chosen = [run for run in quiet if start_value(run, point) == "1"]
        hit = sum(any(re.match(pattern, cause) for cause in run["causes"]) for run in chosen)
        print(f"powerup: of those, {point} at 1 at the release: {len(chosen)}, {hit} {text}")

    figures = collections.defaultdict(list)
    for run in runs:
        for name, value in run["figures"].items():
            figures[name].append(value)
    print("powerup: " + ", ".join(f"{name} {min(values)} to {max(values)}" for name, values in sorted(figures.items())))
    print(f"powerup: {len(runs)} runs, longest {max(run['seconds'] for run in runs)} s, {args.seconds} s in all")

    failed = sum(bool(run["causes"]) for run in runs)
    if failed:
        print(f"powerup_netlist: FAIL ({failed} of {len(runs)} runs)")
        return 1
    print(f"powerup_netlist: PASS ({len(runs)} runs)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
