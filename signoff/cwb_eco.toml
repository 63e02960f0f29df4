# The clock mux ECO on the 1.0 routed block, judged on the patched copy of the sources that make builds.
include = ["signoff/cwb.limits.toml", "signoff/cwb.common.toml"]
design = "build/cwb_eco/src/design.json"
patience = 3

[files]
synth = "build/cwb_eco/synth/cwb.v"
def = "build/cwb_eco/final/cwb.def"
gds = "build/cwb_eco/final/cwb.gds"

[frozen]
start = "build/cwb/final/cwb.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_clk.u_mux.u_join", "u_clk.u_mux.u_full_leg.u_gate.*", "u_clk.u_mux.u_red_leg.u_gate.*", "u_clk.u_mux.u_scan_gate.*", "clkbuf_0_clk_scan"]
reason = "the ECO's patch: each leg's clock gate becomes a latch and a NAND gate, and the OR3 join a NAND3, which moves to fit its new cell; clk_scan, which now meets logic, gets a tree buffer"

[[allow]]
what = "latch"
names = ["u_clk.u_mux.u_full_leg.u_gate.u_latch", "u_clk.u_mux.u_red_leg.u_gate.u_latch", "u_clk.u_mux.u_scan_gate.u_latch"]
reason = "enable latch of each clock mux leg's gate, open while the leg's clock is low, ahead of the NAND that passes the clock"

# hand-off views of the ECO database, copied by make views-commit VIEW_BUILD=build/cwb_eco
[[rebuilt]]
committed = "views/cwb.lef"
built = "build/cwb_eco/views/cwb.lef"

[[rebuilt]]
committed = "views/cwb_*.lib"
built = "build/cwb_eco/views/cwb_*.lib"

[[rebuilt]]
committed = "views/cwb_*.sdc"
built = "build/cwb_eco/views/cwb_*.sdc"

[[rebuilt]]
committed = "views/cwb_pin_order.csv"
built = "build/cwb_eco/views/cwb_pin_order.csv"
