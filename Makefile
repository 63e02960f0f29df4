SHELL := /bin/bash
.DEFAULT_GOAL := ci

include tools/tools.mk
include flow/flow.mk
include scripts/scripts.mk
include tests/faults/faults.mk

PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/cwb.toml
JOBS ?= 8

.PHONY: cases model-check bench function ci ci-layout early-check signoff own-checks mode-switch mode-switch-netlist reset-x \
  bench-x views mbist-netlist powerup-netlist powerup-order powerup-x feed-rate

# reference model and cases
cases:
	$(PYTHON) model/gen_cases.py

model-check:
	$(PYTHON) model/cwb_model.py --self-test
	$(PYTHON) model/gen_cases.py
	git diff --exit-code --stat -- tests/cases

# function checks of the sign-off command
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench -j $(JOBS)

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(JOBS)

# own simulations: the switches, power-up from the named start states of the legs, clk_rst_n around a
# change of clk_sel, and the shift entry with clk_ctl high
mode-switch:
	bash tests/mode_switch/run.sh

# The same on the routed netlist with its delays at SS and FF. NETLIST and SDF_DIR name another
# routed netlist and its SDF folder, which are then taken as they are.
MODE_SWITCH_INPUTS := $(if $(NETLIST),,$(BUILD)/sdf/cwb_SS.sdf $(BUILD)/sdf/cwb_FF.sdf $(BUILD)/final/cwb.v)

mode-switch-netlist: $(MODE_SWITCH_INPUTS)
	status=0; for corner in SS FF; do bash tests/mode_switch/run_netlist.sh $$corner || status=1; done; exit $$status

# MBIST started and read over the control port, on the routed netlist with its delays at SS and FF, in
# full and reduced mode. NETLIST and SDF_DIR work as for mode-switch-netlist.
MBIST_NETLIST_INPUTS := $(if $(NETLIST),,$(BUILD)/sdf/cwb_SS.sdf $(BUILD)/sdf/cwb_FF.sdf $(BUILD)/final/cwb.v)

mbist-netlist: $(MBIST_NETLIST_INPUTS)
	bash tests/mbist_netlist/run.sh

# the four-state reset simulation from every flop unknown, then again from drawn two-state power-up states of
# the control port, the register file, the self-test controller and the control reset synchronizer, among
# them the self-test start at 1
RESET_X_SEEDS ?= 1 2 3 4 5 6 7 8
RESET_X_MODULES := cwb_axi_lite cwb_register_file cwb_mbist
RESET_X_SCOPES := reset_x_tb.dut.u_clk.u_ctl_reset

reset-x:
	bash tests/reset_x/run.sh
	for seed in $(RESET_X_SEEDS); do \
	  SIM_START_SEED=$$seed SIM_START_MODULES="$(RESET_X_MODULES)" SIM_START_SCOPES="$(RESET_X_SCOPES)" \
	    BUILD_DIR=build/reset_x_seed/$$seed bash tests/reset_x/run.sh || exit 1; \
	done

# Power-up with clk_rst_n, core_rst_n and ctl_rst_n released together, on the routed netlist with its delays
# at SS and FF in full and reduced mode, from drawn start states of every flop and at four release phases
# against each PLL clock. NETLIST and SDF_DIR work as for mode-switch-netlist; SEEDS, QUIET_SEEDS and NAMED
# set the runs, and SPARE_POINTS names a spare flop that stands for a register of a metal fix.
POWERUP_INPUTS := $(if $(NETLIST),,$(BUILD)/sdf/cwb_SS.sdf $(BUILD)/sdf/cwb_FF.sdf $(BUILD)/final/cwb.v)

powerup-netlist: $(POWERUP_INPUTS)
	bash tests/powerup/run.sh

# the same runs with core_rst_n and ctl_rst_n released 16 PLL cycles after clk_rst_n, the order of the
# integration notes, into a folder of their own
powerup-order: $(POWERUP_INPUTS)
	RELEASE_GAP=16 BUILD_DIR=$(abspath build)/powerup_order bash tests/powerup/run.sh

# the same release in four states on the routed netlist without delays, from every flop unknown, or on the
# RTL with LEVEL=rtl
powerup-x: $(if $(NETLIST)$(filter rtl,$(LEVEL)),,$(BUILD)/final/cwb.v)
	bash tests/powerup/run_x.sh

# one case of the testbench in the four-state simulator
BENCH_CASE ?= reset_core

bench-x:
	bash tests/bench_x/run.sh $(BENCH_CASE)

# The interval between the starts of consecutive codewords of 16,200 bits of one channel at the egress, at most
# 1,013 clk_core cycles (FEED_RATE_BOUND), on cases written from the model into the build folder: one queue of
# 18-byte frames loaded while disabled, one queue kept at its cell limit with frames of 14 to 64 bytes, and long
# frames whose walk meets single-beat frames to channels without credit, timed from the enable and from the
# first word. RTL_DIR names the rtl folder of another checkout, FEED_RATE_CASES a subset of the cases and
# FEED_RATE_JOBS the simulations that run side by side (4).
feed-rate:
	bash tests/feed_rate/run.sh

# constraints and taps of the placed block in every mode and corner
early-check: $(BUILD)/repair.def
	$(SIGNOFF) run $(CONFIG) --early $(BUILD)/repair.def --out build/signoff/early -j $(JOBS)

# the landing checks: model, function, placement at the real clock, plan, constraints and proof
ci-layout: place flow-check early-check equiv

ci: model-check function mode-switch reset-x ci-layout

# the own checks of the routed block
own-checks: layout-figures clock-report clock-path scan-capture mutants-review

# The whole sign-off, with SIGNOFF_FLAGS=--release for the release bars, then the own checks of the
# routed block. Every check runs before the verdict. The placed netlist and the SDF files are built first,
# because sign-off's faults check plants its faults in copies of them, and so is the synthesis of the whole
# RTL, which sign-off takes as files.synth.
SIGNOFF_FLAGS ?=

signoff: final views $(BUILD)/repair.v $(BUILD)/synth/cwb.v $(BUILD)/sdf/cwb_SS.sdf $(BUILD)/sdf/cwb_FF.sdf
	status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k own-checks mode-switch mode-switch-netlist mbist-netlist reset-x powerup-netlist powerup-order \
	  powerup-x feed-rate || status=1; \
	exit $$status

# Review draws of the mutant check over parts of the RTL: the self-test controller and the top, the register
# file and the top, and the queue reader, the walk, the packer and the gearbox. The second draw takes seed 9,
# because the default seed and seeds 1 to 8 draw no mutant of REVISION's own decode or value.
REVIEW_CONTROL_SEED ?= 9

.PHONY: mutants-review
mutants-review:
	status=0; \
	$(SIGNOFF) run tests/mutants/review.toml --only lock,design,bench,mutants --out build/signoff/mutants_review \
	  -j $(JOBS) || status=1; \
	$(SIGNOFF) run tests/mutants/review_control.toml --only lock,design,bench,mutants \
	  --out build/signoff/mutants_review_control -j $(JOBS) --seed $(REVIEW_CONTROL_SEED) || status=1; \
	$(SIGNOFF) run tests/mutants/review_packer.toml --only lock,design,bench,mutants \
	  --out build/signoff/mutants_review_packer -j $(JOBS) || status=1; \
	exit $$status
