include = "signoff/cwb.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/cwb/synth/cwb.v"
def = "build/cwb/final/cwb.def"
gds = "build/cwb/final/cwb.gds"

[[rebuilt]]
committed = "views/cwb.lef"
built = "build/cwb/views/cwb.lef"

[[rebuilt]]
committed = "views/cwb_*.lib"
built = "build/cwb/views/cwb_*.lib"

[[rebuilt]]
committed = "views/cwb_*.sdc"
built = "build/cwb/views/cwb_*.sdc"

[[rebuilt]]
committed = "views/cwb_pin_order.csv"
built = "build/cwb/views/cwb_pin_order.csv"

[[rebuilt]]
committed = "views/cwb_spare_map.csv"
built = "build/cwb/views/cwb_spare_map.csv"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[mode]]
name = "full"
sdc = ["constraints/cwb_full.sdc"]

[[mode]]
name = "reduced"
sdc = ["constraints/cwb_reduced.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cwb_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/cwb_capture.sdc"]

# the functional ports keep toggling in shift and capture and are timed against the tester clock
[[timing.port]]
name = ["in_*", "cw_*", "ncp_*", "s_axi_*"]
modes = ["shift", "capture"]
input_pct = [0, 55]
output_pct = [0, 55]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, their chains, the lockup latch and the scan_out gates are added after the floorplan"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a chain passes from the clk_core tree to the clk_ctl tree"

[[crossing]]
scheme = "other"
from = ["u_clk.u_mux.u_red_leg.enable"]
to = ["u_clk.clock_select"]
modes = ["full"]
reason = "the clk_red leg's enable changes only while clk_core is stopped in a switch, so the status flop reads it settled; at power-up the lock can clear it while clk_core runs on clk_full, with clk_rst_n low and the core in reset"

[[crossing]]
scheme = "synchroniser"
from = ["clk_sel"]
reason = "outside pin, synchronized into each leg of the clock mux"

[[crossing]]
scheme = "synchroniser"
from = ["u_clk.u_mux.u_full_leg.enable", "u_clk.u_mux.u_red_leg.enable"]
reason = "each leg of the clock mux synchronizes the other leg's enable"

[[crossing]]
scheme = "reset"
from = ["clk_rst_n", "core_rst_n", "ctl_rst_n"]
modes = ["full", "reduced", "capture"]
gated_by = ["u_mbist.run", "u_mbist.pending", "u_mbist.step[0]", "u_mbist.step[1]", "u_idle.switch_ready", "u_ctl.u_registers.ctl_enable"]
reason = "outside reset pins, released through the reset synchronizers; the core synchronizer's second stage also takes the memory self-test's hold, clk_core flops that assert the core reset while a run is in progress and that test_mode turns off"

[[crossing]]
scheme = "other"
from = ["clk_rst_n", "core_rst_n", "ctl_rst_n"]
modes = ["shift"]
reason = "shift is entered and left with clk_rst_n asserted, and the resets are held released while it shifts"

[[crossing]]
scheme = "other"
from = ["u_clk.u_mux.u_red_leg.stopping"]
to = ["u_clk.red_stop_seen"]
modes = ["full"]
reason = "the idle leg's stop notice is one flop that changes only while its own leg drives clk_core or while clk_core is stopped"

[[crossing]]
scheme = "other"
from = ["u_clk.u_mux.u_full_leg.stopping"]
to = ["u_clk.full_stop_seen"]
modes = ["reduced"]
reason = "the idle leg's stop notice is one flop that changes only while its own leg drives clk_core or while clk_core is stopped"

# full-load stretch of the sustained workload
[power]
from_ns = "load_start_ns"
to_ns = "load_end_ns"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every register and range entry is one 32-bit word, so the byte offset within the word is not decoded"

[[allow]]
what = "latch"
names = ["u_clk.u_mux.u_full_leg.u_gate.u_latch", "u_clk.u_mux.u_red_leg.u_gate.u_latch", "u_clk.u_mux.u_scan_gate.u_latch"]
reason = "enable latch of each clock mux leg's gate, open while the leg's clock is low, ahead of the NAND that passes the clock"

[[crossing]]
scheme = "other"
from = ["u_clk.u_mux.u_full_leg.u_gate.u_latch", "u_clk.u_mux.u_red_leg.u_gate.u_latch"]
to = ["u_clk.u_mux.u_red_leg.enable", "u_clk.u_mux.u_full_leg.enable"]
reason = "power-up lock of the clock mux: each leg's gate latch clears the other leg's enable while it holds a one; a running leg holds the idle leg's enable cleared, in a switch the old latch has closed at zero before the new leg takes its enable, and it clears an enable that is at one only at power-up, with clk_rst_n low"

# own checks on bad inputs
[[fault]]
name = "root_gates_bypassed"
build = "make fault-gates-bypassed"
command = "make check-gates-bypassed"
says = "FAIL gated flops"
needs = ["build/cwb/final/cwb.v"]

[[fault]]
name = "half_slvt"
build = "make fault-slvt"
command = "make check-slvt"
says = "FAIL SLVT cells"
needs = ["build/cwb/final/cwb.def"]

[[fault]]
name = "scan_chain_cut"
build = "make fault-chain-cut"
command = "make check-chain-cut"
says = "chain 3: first known output after"
needs = ["build/cwb/final/cwb.v"]

[[fault]]
name = "clock_legs_overlap"
patch = "tests/faults/overlapping_legs.patch"
command = "make mode-switch"
says = "clk_core pulse of"

[[fault]]
name = "write_response_unreset"
patch = "tests/faults/unreset_bvalid.patch"
command = "make reset-x"
says = "control output unknown"

[[fault]]
name = "ready_bubble_after_cell"
patch = "tests/faults/ready_bubble.patch"
command = "make bench-x BENCH_CASE=reset_core"
says = "BENCH FAIL in_ready at 0 with none of the listed causes"

[[fault]]
name = "link_ram_flipped"
build = "make fault-link-flipped"
command = "make check-link-flipped"
says = "does not face the middle of the die"
needs = ["build/cwb/repair.odb"]

[[fault]]
name = "ldpc_clock_tree_slow"
build = "make fault-clock-tree"
command = "make check-clock-tree"
says = "clk_core skew"
needs = ["build/cwb/final.odb", "build/cwb/final/cwb.spef"]

[[fault]]
name = "bvalid_gate_inverted"
build = "make fault-gate-inverted"
command = "make check-gate-inverted"
says = "s_axi_bvalid"
needs = ["build/cwb/synth/cwb.v", "build/cwb/synth/stages/*"]
release = true

[[fault]]
name = "mux_gate_changed"
build = "make fault-mux-gate"
command = "make check-mux-gate"
says = "job mux"
needs = ["build/cwb/synth/cwb.v", "build/cwb/synth/stages/*"]

[[fault]]
name = "lock_self_cleared"
build = "make fault-lock-crossed"
command = "make check-lock-crossed"
says = "lock between the mux legs"
needs = ["build/cwb/synth/cwb.v", "build/cwb/synth/stages/*"]

[[fault]]
name = "spare_untied"
build = "make fault-spare-untied"
command = "make check-spare-untied"
says = "is not tied to its group's tie cell"
needs = ["build/cwb/repair.odb"]

[[fault]]
name = "spare_wired_in"
build = "make fault-spare-wired"
command = "make check-spare-wired"
says = "Found difference for PO: s_axi_bvalid"
needs = ["build/cwb/repair.v", "build/cwb/synth/stages/*"]

[[fault]]
name = "gate_enable_tied_low"
build = "make fault-enable-tied"
command = "make check-enable-tied"
says = "not reached from scan_en"
needs = ["build/cwb/final/cwb.v"]

[[fault]]
name = "capture_clock_late"
build = "make fault-capture-clock"
command = "make check-capture-clock"
says = "capture mismatch at SS"
needs = ["build/cwb/final/cwb.v", "build/cwb/sdf/cwb_SS.sdf"]
release = true
