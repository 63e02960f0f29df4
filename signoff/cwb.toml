include = ["signoff/cwb.limits.toml", "signoff/cwb.common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/cwb/synth/cwb.v"
def = "build/cwb/final/cwb.def"
gds = "build/cwb/final/cwb.gds"

# The committed views are those of the ECO database, which is delivered. The 1.0 block's abstract and pin
# order equal them. Its written constraints take the port budgets from another reference register of the
# clock tree, and its Liberty models differ in the clock arcs.
[[rebuilt]]
committed = "views/cwb.lef"
built = "build/cwb/views/cwb.lef"

[[rebuilt]]
committed = "views/cwb_pin_order.csv"
built = "build/cwb/views/cwb_pin_order.csv"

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
