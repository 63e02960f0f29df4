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
except = ["u_clk.u_mux.u_join", "u_clk.u_mux.u_*_inverter", "clkbuf_0_clk_full", "clkbuf_0_clk_red"]
reason = "the clock mux join becomes a NAND of inverted legs, as the ECO's patch makes it, and moves to fit its new cell; the clock pins lose their tree buffers"
