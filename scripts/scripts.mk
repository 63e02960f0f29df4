FINAL_DIR ?= build/cwb/final
PYTHON ?= python3

.PHONY: clock-gating slvt-share scan-shift scan-enable scan-capture power layout-figures

# figures of the routed block
clock-gating:
	$(PYTHON) scripts/clock_gating.py $(FINAL_DIR)/cwb.v

slvt-share:
	$(PYTHON) scripts/slvt_share.py $(FINAL_DIR)/cwb.def

scan-shift:
	bash tests/scan_shift/run.sh $(FINAL_DIR)/cwb.v

scan-enable:
	$(PYTHON) scripts/scan_enable.py $(FINAL_DIR)/cwb.v

power:
	NETLIST=$(FINAL_DIR)/cwb.v DEF=$(FINAL_DIR)/cwb.def bash tests/power/run.sh

layout-figures: clock-gating slvt-share scan-shift scan-enable power

# Capture on the routed netlist with its delays at SS and FF, against the same patterns without delays.
# NETLIST and SDF_DIR name another routed netlist and its SDF folder, which are then taken as they are.
SCAN_CAPTURE_INPUTS := $(if $(NETLIST),,$(BUILD)/sdf/cwb_SS.sdf $(BUILD)/sdf/cwb_FF.sdf $(BUILD)/final/cwb.v)

scan-capture: $(SCAN_CAPTURE_INPUTS)
	bash tests/scan_capture/run.sh

# decap cells, which the Liberty leaves out
.PHONY: decap-estimate
decap-estimate:
	$(PYTHON) scripts/decap_estimate.py --output flow/decap_estimate.csv
