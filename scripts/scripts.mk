FINAL_DIR ?= build/cwb/final
PYTHON ?= python3

.PHONY: clock-gating slvt-share scan-shift power layout-figures

# figures of the routed block
clock-gating:
	$(PYTHON) scripts/clock_gating.py $(FINAL_DIR)/cwb.v

slvt-share:
	$(PYTHON) scripts/slvt_share.py $(FINAL_DIR)/cwb.def

scan-shift:
	bash tests/scan_shift/run.sh $(FINAL_DIR)/cwb.v

power:
	NETLIST=$(FINAL_DIR)/cwb.v DEF=$(FINAL_DIR)/cwb.def bash tests/power/run.sh

layout-figures: clock-gating slvt-share scan-shift power

# decap cells, which the Liberty leaves out
.PHONY: decap-estimate
decap-estimate:
	$(PYTHON) scripts/decap_estimate.py --output flow/decap_estimate.csv
