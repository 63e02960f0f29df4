"""Spare cells for a metal-only fix, nearest first.

Reads a fix written as gates (FIXES below), the spare map and the routed DEF that the fix starts from,
and writes the connection table that flow/metal_fix.tcl applies: one row a pin, with the spare instance,
its pin and the net. Each gate takes the nearest free spare of its kind to the pins that it connects,
placed or already chosen, leaving out the spares that the tables of earlier fixes use. A NAND2 may also
be built from an AOI21 or AOI22 with the other inputs tied low, a NOR2 from an OAI21 with B tied high, an
AOI21 from an AOI22 with B2 tied high, at a cost of SUBSTITUTE um. A pin given as tie_low or tie_high
goes to the tie-low net or the tie-high cell of the spare's own group.

usage: spare_pick.py RELEASE SPARE_MAP DEF OUT [EARLIER_TABLE...]
"""

import csv
import math
import re
import sys

SUBSTITUTE = 6.0

# release 2.3: MBIST_FAIL[25], shared bit of the self-test record (see the specification)
# Existing nets: bank_fail[k] QN, record_macro[0] and [3] QN, link_range_fail[2] through its inverter,
# record_valid through its inverter, the word-26 register read select (low active), test_mode through a
# repeater (low active), the old D of access_rdata[25] and the flag clock gate of u_mbist.
NB = ["_001464_", "_001465_", "_001466_", "_001467_", "_001468_", "_001469_", "_001470_", "_001471_"]
FIX_2_3 = [
    # data banks in pairs: any and both
    ("pair01_any", "NAND2", {"A": NB[0], "B": NB[1]}, "eco_any01"),
    ("pair01_two", "NOR2", {"A": NB[0], "B": NB[1]}, "eco_two01"),
    ("pair23_any", "NAND2", {"A": NB[2], "B": NB[3]}, "eco_any23"),
    ("pair23_two", "NOR2", {"A": NB[2], "B": NB[3]}, "eco_two23"),
    ("pair45_any", "NAND2", {"A": NB[4], "B": NB[5]}, "eco_any45"),
    ("pair45_two", "NOR2", {"A": NB[4], "B": NB[5]}, "eco_two45"),
    ("pair67_any", "NAND2", {"A": NB[6], "B": NB[7]}, "eco_any67"),
    ("pair67_two", "NOR2", {"A": NB[6], "B": NB[7]}, "eco_two67"),
    # quads: none failed (low active any), two or more failed
    ("low_none", "NOR2", {"A": "eco_any01", "B": "eco_any23"}, "eco_none_low"),
    ("low_pairs", "NOR2", {"A": "eco_two01", "B": "eco_two23"}, "eco_pairs_low_n"),
    ("low_cross", "NAND2", {"A": "eco_any01", "B": "eco_any23"}, "eco_cross_low_n"),
    ("low_two", "NAND2", {"A": "eco_pairs_low_n", "B": "eco_cross_low_n"}, "eco_two_low"),
    ("high_none", "NOR2", {"A": "eco_any45", "B": "eco_any67"}, "eco_none_high"),
    ("high_pairs", "NOR2", {"A": "eco_two45", "B": "eco_two67"}, "eco_pairs_high_n"),
    ("high_cross", "NAND2", {"A": "eco_any45", "B": "eco_any67"}, "eco_cross_high_n"),
    ("high_two", "NAND2", {"A": "eco_pairs_high_n", "B": "eco_cross_high_n"}, "eco_two_high"),
    # shared: two banks, or range table 0 recorded (macro 9) with range table 1 failing
    ("banks_two_n", "NOR2", {"A": "eco_two_low", "B": "eco_two_high"}, "eco_halves_n"),
    ("table_0", "NOR2", {"A": "_001460_", "B": "_001457_"}, "eco_table0"),
    ("tables_n", "NAND2", {"A": "eco_table0", "B": "_020712_"}, "eco_tables_n"),
    ("other_n", "NAND2", {"A": "eco_halves_n", "B": "eco_tables_n"}, "eco_other"),
    ("both_halves", "NOR2", {"A": "eco_none_low", "B": "eco_none_high"}, "eco_both_halves"),
    ("shared_n", "NOR2", {"A": "eco_both_halves", "B": "eco_other"}, "eco_shared_n"),
    # record_valid_late and shared_hold, loaded at the edge after the record
    ("valid_late", "DFF", {"D": "_018677_", "CLK": "_012513_"}, "eco_valid_late_n"),
    ("load_n", "NAND2", {"A": "_018677_", "B": "eco_valid_late_n"}, "eco_load_n"),
    ("load", "INV", {"A": "eco_load_n"}, "eco_load"),
    ("hold_next", "AOI22", {"A1": "eco_load", "A2": "eco_shared_n", "B1": "eco_load_n", "B2": "eco_hold_n"},
     "eco_hold_next"),
    ("hold", "DFF", {"D": "eco_hold_next", "CLK": "_012513_"}, "eco_hold_n"),
    # read: access_rdata[25] takes the flag on a register read of MBIST_FAIL with the record valid
    ("shown", "NOR2", {"A": "eco_hold_n", "B": "eco_valid_late_n"}, "eco_shown"),
    ("shown_n", "NAND2", {"A": "net673", "B": "eco_shown"}, "eco_shown_n"),
    ("read_n", "INV", {"A": "_053439_"}, "eco_read_n"),
    ("read", "OAI21", {"A1": "eco_shown_n", "A2": "_035516_", "B": "eco_read_n"}, "eco_read"),
]
# loads that move: pin, new net
MOVES_2_3 = [("u_ctl.u_registers.access_rdata[25]$_SDFFE_PP0P_", "D", "eco_read")]

# release 2.4: the self-test request taken only on a rising start with the control reset released, the
# REVISION register, and the credit counters' reset load held after a clock reset until the control reset
# has been seen (see the specification)
# Existing nets: mbist_start QN, the control reset synchronizer's second stage QN (control in reset),
# test_mode through a repeater, request QN, leaves of the free clk_core root, the old B of the request
# flop's NOR2 (its D through a hold buffer); the register read decodes of word[3:2] 10, word[1:0] 11 and
# register space, access_addr[6] QN (word[4] low active), the read load enable with the control reset
# released, and the old D of access_rdata[3:0]; the clock reset synchronizer's output (halt_n, through its
# existing inverter), ctl_rst_late_n QN and the old D of load_pending in the credit counter.
OLD_READ = ["_053485_", "_053464_", "_053491_", "_053409_"]
FIX_2_4 = [
    # request: start rose at this edge and the control reset is released, or test_mode; the spare flop holds
    # start in the polarity of the register that synthesis makes of start_delayed
    ("ctl_released", "INV", {"A": "_002872_"}, "eco_ctl_released"),
    ("start", "INV", {"A": "_002992_"}, "eco_start"),
    ("start_delayed", "DFF", {"D": "eco_start", "CLK": "clknet_leaf_2__012502_"}, "eco_start_delayed_n"),
    ("refused", "AOI21", {"A1": "eco_start_delayed_n", "A2": "eco_ctl_released", "B": "net1043"}, "eco_refused"),
    ("blocked_n", "NOR2", {"A": "_018670_", "B": "eco_refused"}, "eco_blocked_n"),
    ("blocked", "INV", {"A": "eco_blocked_n"}, "eco_blocked"),
    # REVISION: register word 27 in register space
    ("word_low_n", "NAND2", {"A": "_026968_", "B": "_018960_"}, "eco_word_low_n"),
    ("word", "NOR2", {"A": "eco_word_low_n", "B": "_006267_"}, "eco_word"),
    ("space_n", "NAND2", {"A": "eco_word", "B": "_027592_"}, "eco_revision_space_n"),
    ("load_n", "INV", {"A": "_035041_"}, "eco_read_load_n"),
    ("select", "NOR2", {"A": "eco_revision_space_n", "B": "eco_read_load_n"}, "eco_revision_select"),
    # credit load: after a clock reset, held until the control reset has been seen asserted
    ("ctl_wait", "DFF", {"D": "eco_wait_next", "CLK": "clknet_leaf_5__012502_"}, "eco_wait_n"),
    ("wait_next", "OAI21", {"A1": "eco_wait_n", "A2": "_002956_", "B": "_015830_"}, "eco_wait_next"),
    ("pending_old_n", "INV", {"A": "_028192_"}, "eco_pending_old_n"),
    ("pending", "OAI21", {"A1": "eco_wait_n", "A2": "net1043", "B": "eco_pending_old_n"}, "eco_pending"),
] + [
    # each bit reads the tie of its gate's A2 input: the tie-high cell for 1, the tie-low net for 0
    gate
    for bit, level in enumerate(["tie_high", "tie_low", "tie_low", "tie_low"])
    for gate in (
        (f"revision{bit}_n", "AOI21", {"A1": "eco_revision_select", "A2": level, "B": OLD_READ[bit]},
         f"eco_revision{bit}_n"),
        (f"revision{bit}", "INV", {"A": f"eco_revision{bit}_n"}, f"eco_revision{bit}"),
    )
]
MOVES_2_4 = [("_062198_", "B", "eco_blocked"), ("u_pk.u_credit.load_pending$_SDFFE_PP1P_", "D", "eco_pending")] + [
    (f"u_ctl.u_registers.access_rdata[{bit}]$_SDFFE_PP0P_", "D", f"eco_revision{bit}") for bit in range(4)
]

FIXES = {"2.3": (FIX_2_3, MOVES_2_3, "2.2"), "2.4": (FIX_2_4, MOVES_2_4, "2.3")}

KINDS = {
    "NAND2": [("nand2", 0.0, {"A": "A", "B": "B"}, {}), ("aoi21", SUBSTITUTE, {"A": "A1", "B": "A2"}, {"B": "low"}),
              ("aoi22", SUBSTITUTE, {"A": "A1", "B": "A2"}, {"B1": "low", "B2": "low"})],
    "NOR2": [("nor2", 0.0, {"A": "A", "B": "B"}, {}), ("oai21", SUBSTITUTE, {"A": "A1", "B": "A2"}, {"B": "high"})],
    "INV": [("inv", 0.0, {"A": "A"}, {})],
    "BUF": [("buf", 0.0, {"A": "A"}, {})],
    "AOI21": [("aoi21", 0.0, {p: p for p in ("A1", "A2", "B")}, {}),
              ("aoi22", SUBSTITUTE, {"A1": "A1", "A2": "A2", "B": "B1"}, {"B2": "high"})],
    "AOI22": [("aoi22", 0.0, {p: p for p in ("A1", "A2", "B1", "B2")}, {})],
    "OAI21": [("oai21", 0.0, {p: p for p in ("A1", "A2", "B")}, {})],
    "DFF": [("flop", 0.0, {"D": "D", "CLK": "CLK"}, {})],
}
OUTPUT = {"nand2": "Y", "aoi21": "Y", "aoi22": "Y", "nor2": "Y", "oai21": "Y", "inv": "Y", "buf": "Y", "flop": "QN"}
TIES = {"tie_low": "low", "tie_high": "high"}


def tie_net(group, level):
    return f"spare_{group}_tie" if level == "low" else f"spare_{group}_high"


def main():
    release, spare_map, def_path, out_path = sys.argv[1:5]
    if release not in FIXES:
        sys.exit(f"spare_pick: no fix for release {release}")
    fix, moves, start = FIXES[release]
    used = set()
    for table in sys.argv[5:]:
        with open(table) as handle:
            rows = [line for line in handle if not line.startswith("#")]
        used |= {row["instance"] for row in csv.DictReader(rows) if row["gate"] != "move"}
    spares = {}
    with open(spare_map) as handle:
        rows = [line for line in handle if not line.startswith("#")]
    for row in csv.DictReader(rows):
        match = re.match(r"spare_(\d+)_([a-z0-9]+)_\d+$", row["instance"])
        if match and row["instance"] not in used:
            spares[row["instance"]] = (match.group(1), match.group(2), float(row["x_um"]), float(row["y_um"]))

    # places of the cells on the nets that the fix reads or moves
    text = open(def_path).read()
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    place = {}
    for match in re.finditer(r"-\s+(\S+)\s+\S+\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             components):
        place[match.group(1).replace("\\", "")] = (int(match.group(2)) / 1000, int(match.group(3)) / 1000)
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    wanted = {net for _, _, pins, _ in fix for net in pins.values() if not net.startswith("eco_") and net not in TIES}
    anchor = {}
    for match in re.finditer(r"-\s+(\S+)((?:\s+\(\s*\S+\s+\S+\s*\))+)", nets):
        name = match.group(1).replace("\\", "")
        if name in wanted:
            cells = [pin.split()[0].replace("\\", "") for pin in re.findall(r"\(\s*(\S+\s+\S+)\s*\)", match.group(2))]
            points = [place[cell] for cell in cells if cell in place]
            anchor[name] = points[0] if points else None
    missing = wanted - {name for name, point in anchor.items() if point}
    if missing:
        sys.exit(f"spare_pick: no place for nets {sorted(missing)}")
    for instance, pin, net in moves:
        anchor[net] = place[instance]

    chosen = {}
    rows = []
    pending = list(fix)
    while pending:
        # the gate with most pins already placed goes next
        def known(gate):
            return sum(1 for net in list(gate[2].values()) + [gate[3]] if net in anchor or net in TIES)
        pending.sort(key=lambda gate: -known(gate))
        name, kind, pins, output = pending.pop(0)
        points = [anchor[net] for net in list(pins.values()) + [output] if net in anchor]
        if not points:
            sys.exit(f"spare_pick: {name} has no placed pin")
        x = sum(p[0] for p in points) / len(points)
        y = sum(p[1] for p in points) / len(points)
        best = None
        for spare_kind, cost, pin_map, ties in KINDS[kind]:
            for instance, (group, spare, sx, sy) in spares.items():
                if spare != spare_kind or instance in chosen:
                    continue
                distance = math.hypot(sx - x, sy - y) + cost
                if best is None or distance < best[0]:
                    best = (distance, instance, group, pin_map, ties, sx, sy)
        if best is None:
            sys.exit(f"spare_pick: no free spare for {name}")
        distance, instance, group, pin_map, ties, sx, sy = best
        chosen[instance] = name
        for pin, net in pins.items():
            rows.append((name, instance, pin_map[pin], tie_net(group, TIES[net]) if net in TIES else net))
        for pin, level in ties.items():
            rows.append((name, instance, pin, tie_net(group, level)))
        rows.append((name, instance, OUTPUT[spares[instance][1]], output))
        anchor.setdefault(output, (sx, sy))
        print(f"spare_pick: {name:12s} {instance:20s} {distance:6.1f} um from its pins")
    for instance, pin, net in moves:
        rows.append(("move", instance, pin, net))

    with open(out_path, "w") as out:
        out.write(f"# generated by scripts/spare_pick.py from views/cwb_spare_map.csv and the routed DEF of release {start}\n")
        out.write("gate,instance,pin,net\n")
        for row in rows:
            out.write(",".join(row) + "\n")


if __name__ == "__main__":
    main()
