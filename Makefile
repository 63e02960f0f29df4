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
  bench-x views mbist-netlist powerup-netlist powerup-order powerup-x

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

reset-x:
	bash tests/reset_x/run.sh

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

# constraints and taps of the placed block in every mode and corner
early-check: $(BUILD)/repair.def
	$(SIGNOFF) run $(CONFIG) --early $(BUILD)/repair.def --out build/signoff/early -j $(JOBS)

# the landing checks: model, function, placement at the real clock, plan, constraints and proof
ci-layout: place flow-check early-check equiv

ci: model-check function mode-switch reset-x ci-layout

# the own checks of the routed block
own-checks: layout-figures clock-report clock-path scan-capture layer-diff mutants-review

# The whole sign-off, with SIGNOFF_FLAGS=--release for the release bars, then the own checks of the
# routed block. Every check runs before the verdict. The placed netlist and the SDF files are built first,
# because sign-off's faults check plants its faults in copies of them, and so is the synthesis of the whole
# RTL, which sign-off takes as files.synth.
SIGNOFF_FLAGS ?=

signoff: final views $(BUILD)/repair.v $(BUILD)/synth_fix/cwb.v $(BUILD)/sdf/cwb_SS.sdf $(BUILD)/sdf/cwb_FF.sdf
	status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k own-checks mode-switch mode-switch-netlist mbist-netlist reset-x powerup-netlist powerup-order \
	  powerup-x || status=1; \
	exit $$status

# mutants of the self-test controller and the top alone, where release 2.3 changed the RTL
.PHONY: mutants-review
mutants-review:
	$(SIGNOFF) run tests/mutants/review.toml --only lock,design,bench,mutants --out build/signoff/mutants_review -j $(JOBS)
