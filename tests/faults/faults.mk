FAULTS := build/faults

.PHONY: fault-gates-bypassed fault-slvt fault-chain-cut fault-link-flipped fault-clock-tree fault-gate-inverted \
  fault-mux-gate fault-lock-crossed fault-spare-untied fault-spare-wired fault-enable-tied fault-capture-clock \
  check-gates-bypassed check-slvt check-chain-cut check-link-flipped check-clock-tree check-gate-inverted \
  check-mux-gate check-lock-crossed check-spare-untied check-spare-wired check-enable-tied check-capture-clock

# Each fault-NAME target writes a damaged copy of a built file under $(FAULTS)/NAME. The matching
# check-NAME target runs the own check on that copy where it exists, else on the built block, and
# then deletes the copy, so that a later run on a clean tree never reads it.
on_copy = $(if $(wildcard $(FAULTS)/$(1)),$(or $(3),$(FAULTS)/$(1)),$(2))

# clock gating with the root gates replaced by buffers
fault-gates-bypassed:
	mkdir -p $(FAULTS)/gates_bypassed
	$(PYTHON) tests/faults/open_gates.py $(BUILD)/final/cwb.v $(FAULTS)/gates_bypassed/cwb.v --bypass

check-gates-bypassed:
	$(PYTHON) scripts/clock_gating.py $(call on_copy,gates_bypassed,$(FINAL_DIR))/cwb.v; \
	  status=$$?; rm -rf $(FAULTS)/gates_bypassed; exit $$status

# SLVT share with half of the other cells renamed to SLVT
fault-slvt:
	mkdir -p $(FAULTS)/slvt
	$(PYTHON) tests/faults/to_slvt.py $(BUILD)/final/cwb.def $(FAULTS)/slvt/cwb.def

check-slvt:
	$(PYTHON) scripts/slvt_share.py $(call on_copy,slvt,$(FINAL_DIR))/cwb.def; \
	  status=$$?; rm -rf $(FAULTS)/slvt; exit $$status

# scan shift with one flop of chain 3 out of shift
fault-chain-cut:
	mkdir -p $(FAULTS)/chain_cut
	$(PYTHON) tests/faults/cut_chain.py $(BUILD)/final/cwb.v $(FAULTS)/chain_cut/cwb.v

check-chain-cut:
	bash tests/scan_shift/run.sh $(call on_copy,chain_cut,$(FINAL_DIR))/cwb.v; \
	  status=$$?; rm -rf $(FAULTS)/chain_cut; exit $$status

# floorplan check with the link RAM turned away from the middle of the die
fault-link-flipped:
	mkdir -p $(FAULTS)/link_flipped
	$(call PNR_RUN,tests/faults/flip_link_ram.tcl,$(FAULTS)/link_flipped/flip.log) || { tail -5 $(FAULTS)/link_flipped/flip.log; exit 1; }
	grep "^flip_link_ram:" $(FAULTS)/link_flipped/flip.log

# the stage is a path below build/cwb, hence the parent folder
check-link-flipped:
	mkdir -p $(FAULTS)
	FLOW_STAGE=$(call on_copy,link_flipped,repair,../faults/link_flipped/repair) \
	  $(call PNR_RUN,flow/check_plan.tcl,$(FAULTS)/check_plan.log); \
	  status=$$?; grep "^check_plan:" $(FAULTS)/check_plan.log; rm -rf $(FAULTS)/link_flipped; exit $$status

# clock insertion and skew in full mode with the LDPC encoder's clock tree in RVT cells
fault-clock-tree:
	mkdir -p $(FAULTS)/clock_tree
	$(call PNR_RUN,tests/faults/slow_clock_tree.tcl,$(FAULTS)/clock_tree/swap.log) || { tail -5 $(FAULTS)/clock_tree/swap.log; exit 1; }
	grep "^slow_clock_tree:" $(FAULTS)/clock_tree/swap.log

# the copy keeps every wire of the block, so the block's own parasitics serve it
check-clock-tree:
	mkdir -p $(FAULTS)
	CLOCK_MODE=full $(call on_copy,clock_tree,,CLOCK_DB=$(FAULTS)/clock_tree/final.odb CLOCK_SPEF=$(BUILD)/final/cwb.spef) \
	  $(call PNR_RUN,flow/clock_check.tcl,$(FAULTS)/clock_check.log); \
	  status=$$?; grep -E "^(clock_|FIGURE)" $(FAULTS)/clock_check.log; rm -rf $(FAULTS)/clock_tree; exit $$status

# equivalence of the synthesized netlist with the gate that drives s_axi_bvalid inverted
fault-gate-inverted:
	mkdir -p $(FAULTS)/gate_inverted
	$(PYTHON) tests/faults/invert_gate.py $(BUILD)/synth/cwb.v s_axi_bvalid $(FAULTS)/gate_inverted/cwb.v

check-gate-inverted:
	$(call EQUIV_RUN,$(call on_copy,gate_inverted,$(BUILD)/synth)/cwb.v,$(BUILD)/synth/stages,$(FAULTS)/equiv_work); \
	  status=$$?; rm -rf $(FAULTS)/gate_inverted; exit $$status

# proof of the clock mux with the full leg's gate NAND changed to an AND
fault-mux-gate:
	mkdir -p $(FAULTS)/mux_gate
	$(PYTHON) tests/faults/invert_gate.py --cell $(BUILD)/synth/cwb.v u_clk.u_mux.u_full_leg.u_gate.u_nand $(FAULTS)/mux_gate/cwb.v

check-mux-gate:
	$(call EQUIV_RUN,$(call on_copy,mux_gate,$(BUILD)/synth)/cwb.v,$(BUILD)/synth/stages,$(FAULTS)/equiv_work); \
	  status=$$?; rm -rf $(FAULTS)/mux_gate; exit $$status

# lock of the clock legs with the full leg's enable cleared by its own gate latch
fault-lock-crossed:
	mkdir -p $(FAULTS)/lock_crossed
	$(PYTHON) tests/faults/cross_lock.py $(BUILD)/synth/cwb.v $(FAULTS)/lock_crossed/cwb.v

check-lock-crossed:
	$(call EQUIV_RUN,$(call on_copy,lock_crossed,$(BUILD)/synth)/cwb.v,$(BUILD)/synth/stages,$(FAULTS)/equiv_work); \
	  status=$$?; rm -rf $(FAULTS)/lock_crossed; exit $$status

# plan check with one spare input moved from its tie cell to scan_en
fault-spare-untied:
	mkdir -p $(FAULTS)/spare_untied
	$(call PNR_RUN,tests/faults/untie_spare.tcl,$(FAULTS)/spare_untied/untie.log) || { tail -5 $(FAULTS)/spare_untied/untie.log; exit 1; }
	grep "^untie_spare:" $(FAULTS)/spare_untied/untie.log

check-spare-untied:
	mkdir -p $(FAULTS)
	FLOW_STAGE=$(call on_copy,spare_untied,repair,../faults/spare_untied/repair) \
	  $(call PNR_RUN,flow/check_plan.tcl,$(FAULTS)/check_plan_spare.log); \
	  status=$$?; grep "^check_plan:" $(FAULTS)/check_plan_spare.log; rm -rf $(FAULTS)/spare_untied; exit $$status

# proof of the placed netlist with a spare inverter wired in ahead of s_axi_bvalid
fault-spare-wired:
	mkdir -p $(FAULTS)/spare_wired
	$(PYTHON) tests/faults/wire_spare.py $(BUILD)/repair.v s_axi_bvalid spare_05_inv_1 $(FAULTS)/spare_wired/repair.v

check-spare-wired:
	$(call EQUIV_RUN,$(call on_copy,spare_wired,$(BUILD))/repair.v,$(BUILD)/synth/stages,$(FAULTS)/equiv_work,scan); \
	  status=$$?; rm -rf $(FAULTS)/spare_wired; exit $$status

# scan_en fan-out with the test enable of one register gate tied low
fault-enable-tied:
	mkdir -p $(FAULTS)/enable_tied
	$(PYTHON) tests/faults/tie_gate_enable.py $(BUILD)/final/cwb.v $(FAULTS)/enable_tied/cwb.v

check-enable-tied:
	$(PYTHON) scripts/scan_enable.py $(call on_copy,enable_tied,$(FINAL_DIR))/cwb.v; \
	  status=$$?; rm -rf $(FAULTS)/enable_tied; exit $$status

# scan capture at SS with one clock buffer of a group of scan flops 3 ns late
fault-capture-clock:
	mkdir -p $(FAULTS)/capture_clock
	$(PYTHON) tests/faults/late_clock.py $(BUILD)/final/cwb.v $(BUILD)/sdf/cwb_SS.sdf $(FAULTS)/capture_clock/cwb_SS.sdf

# one pattern at SS alone, which keeps the check to a few minutes
check-capture-clock:
	NETLIST=$(FINAL_DIR)/cwb.v SDF_DIR=$(call on_copy,capture_clock,$(BUILD)/sdf) CORNERS=SS PATTERNS=1 \
	  bash tests/scan_capture/run.sh; status=$$?; rm -rf $(FAULTS)/capture_clock; exit $$status
