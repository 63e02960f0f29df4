# settings that the 1.0 block and its clock mux ECO share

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

# the functional ports keep toggling in shift and are timed against the tester clock
[[timing.port]]
name = ["in_*", "cw_*", "ncp_*", "s_axi_*"]
modes = ["shift"]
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
reason = "the clk_red leg's enable changes only while clk_core is stopped in a switch, so the status flop reads it settled"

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
modes = ["full", "reduced"]
reason = "outside reset pins, released through the reset synchronizers"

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

