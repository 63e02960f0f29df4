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

# Layers of the fixed block whose shapes differ from the base's GDS, which are the masks that the
# metal-only fixes remake. The front end, V0 and M1 must not differ from 2.2's, and the 2.4 fix may
# change only M2 to M4 and V1 to V3 against 2.3's.
BASE_KEEP_LAYERS := 1/0 2/0 7/0 8/0 10/0 11/0 12/0 13/0 16/0 17/0 18/0 19/0
FIX_2_4_KEEP_LAYERS := $(BASE_KEEP_LAYERS) 45/0 50/0 55/0 60/0 65/0 70/0 75/0 80/0 85/0 90/0 88/0 97/0 98/0
.PHONY: layer-diff
layer-diff: $(BUILD)/base/final/cwb.gds $(BUILD)/fix_2_3/final/cwb.gds $(BUILD)/final/cwb.gds
	status=0; \
	$(PYTHON) scripts/layer_diff.py $(BUILD)/base/final/cwb.gds $(BUILD)/final/cwb.gds --keep $(BASE_KEEP_LAYERS) \
	  > $(BUILD)/layer_diff.csv || status=1; \
	$(PYTHON) scripts/layer_diff.py $(BUILD)/fix_2_3/final/cwb.gds $(BUILD)/final/cwb.gds --keep $(FIX_2_4_KEEP_LAYERS) \
	  > $(BUILD)/layer_diff_2_3.csv || status=1; \
	echo "against 2.2:"; cat $(BUILD)/layer_diff.csv; echo "against 2.3:"; cat $(BUILD)/layer_diff_2_3.csv; exit $$status
