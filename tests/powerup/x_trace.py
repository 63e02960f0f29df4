#!/usr/bin/env python3
"""Trace an unknown output of the routed netlist back to the flops that hold it, from a dump of its nets."""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "mode_switch"))
import netlist_setup  # noqa: E402

RAM_OUTPUTS = {"rd_out"}
LATCH = re.compile(r"^(DLL|DHL)")


def bare(name):
    return name[1:] if name.startswith("\\") else name


def kind_of(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def read_dump(path, scope):
    """Values of the scope's nets at the end of the dump, the time each last went unknown, and its changes."""
    codes = collections.defaultdict(list)
    stack = []
    with open(path) as dump:
        for line in dump:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                stack.append(words[2])
            elif words[0] == "$upscope":
                stack.pop()
            elif words[0] == "$var" and stack and stack[-1] == scope:
                width, code, name = int(words[2]), words[3], bare(words[4])
                if width == 1:
                    codes[code].append((name, None))
                else:
                    bounds = re.findall(r"\d+", words[5]) if len(words) > 6 else [0, width - 1]
                    codes[code].append((name, tuple(sorted(int(bound) for bound in bounds))))
            elif words[0] == "$enddefinitions":
                break
        value = {}
        unknown_since = {}
        history = collections.defaultdict(list)
        now = 0

        def update(code, bits):
            for name, span in codes.get(code, ()):
                if span is None:
                    nets = [(name, bits[-1])]
                else:
                    bits_full = bits.rjust(span[1] - span[0] + 1, bits[0] if bits[0] in "xz" else "0")
                    nets = [(f"{name}[{span[1] - index}]", bit) for index, bit in enumerate(bits_full)]
                for net, bit in nets:
                    old = value.get(net)
                    bit = "x" if bit in "xXzZ" else bit
                    if bit == "x" and old != "x":
                        unknown_since[net] = now
                    if bit != old:
                        history[net].append((now, bit))
                    value[net] = bit

        for line in dump:
            if line.startswith("$dumpoff"):
                break
            if line.startswith("#"):
                now = int(line[1:])
            elif line[0] in "01xXzZ":
                update(line[1:].strip(), line[0])
            elif line[0] in "bB":
                bits, code = line[1:].split()
                update(code, bits)
    return value, unknown_since, history, now


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("dump")
    parser.add_argument("--kit", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--start", default="in_ready", help="the unknown net, or a flop by its RTL name, to trace")
    parser.add_argument("--release-fs", type=int, default=0, help="time of the release, for the listing")
    parser.add_argument("--scope", default="dut")
    parser.add_argument("--list", type=int, default=40, help="flops listed by name")
    args = parser.parse_args()

    _, kit_outputs = netlist_setup.read_models(args.kit)
    _, instances = netlist_setup.read_netlist(args.netlist)
    outputs = {}
    for master, _, _ in instances:
        match = netlist_setup.MASTER.match(master)
        twin = f"{match.group(1)}_ASAP7_75t_R" if match else master
        outputs[master] = kit_outputs.get(twin, RAM_OUTPUTS if master.startswith("fakeram") else set())
    value, unknown_since, history, end = read_dump(args.dump, args.scope)
    if not value:
        sys.exit(f"x_trace: no nets of {args.scope} in {args.dump}")

    driver = {}
    for master, name, pins in instances:
        for pin, net in pins.items():
            if pin in outputs[master]:
                driver[bare(net)] = (master, name, pin)

    start = bare(args.start)
    if start not in value:
        named = [(name, pins) for master, name, pins in instances
                 if re.fullmatch(re.escape(start) + r"(\$\w*|_reg)?", name) and netlist_setup.REGISTER.match(master)]
        if len(named) != 1 or "QN" not in named[0][1]:
            sys.exit(f"x_trace: no net or single flop {start}")
        start = bare(named[0][1]["QN"])
        print(f"x_trace: {args.start} is {named[0][0]}, output net {start}")
    if value.get(start) != "x":
        print(f"x_trace: {start} is {value.get(start, 'not in the dump')} at {end / 1e6:.1f} ns, nothing to trace")
        return 0

    # the cone of unknown nets behind the start, through every cell whose output is unknown
    def is_flop(master):
        return netlist_setup.REGISTER.match(master) and not LATCH.match(master)

    def unknown_inputs(master, pins):
        return [bare(net) for pin, net in pins.items()
                if pin not in outputs.get(master, ()) and value.get(bare(net)) == "x"]

    cells = {name: (master, pins) for master, name, pins in instances}
    seen = {start}
    queue = [start]
    flops = {}
    kinds = collections.Counter()
    fanin = collections.defaultdict(set)
    while queue:
        net = queue.pop()
        if net not in driver:
            continue
        master, name, _ = driver[net]
        kinds[kind_of(master)] += 1
        pins = cells[name][1]
        if is_flop(master):
            flops[name] = net
        for source in unknown_inputs(master, pins):
            if source in driver:
                fanin[name].add(driver[source][1])
            if source not in seen:
                seen.add(source)
                queue.append(source)

    # flop to flop through unknown logic, then the loops that keep the unknown alive
    def flop_sources(name):
        result = set()
        stack = list(fanin[name])
        visited = set()
        while stack:
            cell = stack.pop()
            if cell in visited:
                continue
            visited.add(cell)
            if cell in flops:
                result.add(cell)
            else:
                stack.extend(fanin[cell])
        return result

    graph = {name: flop_sources(name) for name in flops}
    index = {}
    low = {}
    on_stack = set()
    stack = []
    loops = []
    counter = [0]
    for root in graph:
        if root in index:
            continue
        work = [(root, iter(sorted(graph[root])))]
        index[root] = low[root] = counter[0]
        counter[0] += 1
        stack.append(root)
        on_stack.add(root)
        while work:
            node, children = work[-1]
            advanced = False
            for child in children:
                if child not in index:
                    index[child] = low[child] = counter[0]
                    counter[0] += 1
                    stack.append(child)
                    on_stack.add(child)
                    work.append((child, iter(sorted(graph[child]))))
                    advanced = True
                    break
                if child in on_stack:
                    low[node] = min(low[node], index[child])
            if advanced:
                continue
            work.pop()
            if work:
                low[work[-1][0]] = min(low[work[-1][0]], low[node])
            if low[node] == index[node]:
                members = []
                while True:
                    member = stack.pop()
                    on_stack.discard(member)
                    members.append(member)
                    if member == node:
                        break
                if len(members) > 1 or node in graph[node]:
                    loops.append(sorted(members))

    def since(name):
        time = unknown_since.get(flops[name], 0)
        if args.release_fs:
            return f"{(time - args.release_fs) / 1e3:.1f} ps after the release"
        return f"{time / 1e3:.1f} ps"

    print(f"x_trace: {start} unknown at {end / 1e6:.1f} ns, {len(seen)} unknown nets and {len(flops)} unknown flops "
          f"in its cone ({', '.join(f'{count} {kind}' for kind, count in kinds.most_common(8))})")
    by_unit = collections.Counter(re.sub(r"^(u_\w+)\..*$", r"\1", name) if name.startswith("u_") else "other"
                                  for name in flops)
    print("x_trace: unknown flops by unit: " + ", ".join(f"{unit} {count}" for unit, count in by_unit.most_common()))
    loops.sort(key=len)
    for loop in loops:
        first = min(loop, key=lambda name: unknown_since.get(flops[name], 0))
        print(f"x_trace: loop of {len(loop)} unknown flops, first unknown {first} ({since(first)})")
        for name in sorted(loop, key=lambda name: unknown_since.get(flops[name], 0))[:args.list]:
            print(f"    {name}, unknown from {since(name)}")
    in_loops = {name for loop in loops for name in loop}
    feeders = sorted((name for name in flops if name not in in_loops and not graph[name] - {name}),
                     key=lambda name: unknown_since.get(flops[name], 0))
    print(f"x_trace: {len(feeders)} unknown flops whose unknown inputs come from no other flop (clock or data from "
          f"a gate alone)")
    for name in feeders[:args.list]:
        print(f"    {name}, unknown from {since(name)}")

    # The chain: from the start's last fall into unknown, step to the input that went unknown last before it,
    # through a flop's data or clock just before its edge, until a net that was never known since the dump began.
    def value_at(net, time):
        result = "x"
        for change, bit in history.get(net, ()):
            if change > time:
                break
            result = bit
        return result

    def went_unknown(net, time):
        last = None
        for change, bit in history.get(net, ()):
            if change > time:
                break
            last = change if bit == "x" else None
        return last

    print("x_trace: chain from the output back, each step the input that went unknown last")
    net, time = start, end
    for _ in range(200):
        moment = went_unknown(net, time)
        cell = driver.get(net)
        label = f"{cell[1]}/{cell[2]} ({kind_of(cell[0])})" if cell else f"{net} (input)"
        if moment is None or all(bit == "x" for _, bit in history[net]):
            print(f"    {label}: unknown since the dump began, never known")
            break
        when = f"{(moment - args.release_fs) / 1e3:.1f} ps after the release" if args.release_fs else f"{moment} fs"
        if cell is None:
            print(f"    {label}: unknown from {when}")
            break
        master, name, _ = cell
        pins = cells[name][1]
        flop = is_flop(master)
        sample = moment - 1 if flop else moment
        # the scan input counts only while the scan enable is not known low
        scan_off = "SE" in pins and value_at(bare(pins["SE"]), sample) == "0"
        candidates = [(went_unknown(bare(net_in), sample) or -1, pin, bare(net_in)) for pin, net_in in pins.items()
                      if pin not in outputs[master] and value_at(bare(net_in), sample) == "x"
                      and not (scan_off and pin == "SI")]
        if flop or master.startswith("ICG") or LATCH.match(master) or master.startswith("fakeram"):
            print(f"    {label}: unknown from {when}, unknown inputs " +
                  (" ".join(f"{pin}" for _, pin, _ in sorted(candidates, reverse=True)) or "none"))
        if not candidates:
            print(f"    {label}: no unknown input at {when}")
            break
        _, _, net = max(candidates)
        time = sample
    return 0


if __name__ == "__main__":
    sys.exit(main())
