# Clock mux ECO on the released routed block: the patch goes onto a copy of the sources, and the
# ECO stage changes the cells of the patch on the 1.0 database.
ECO_BUILD ?= build/cwb_eco
ECO_PATCH ?= eco/clock_mux.patch
ECO_SETTINGS ?= eco/settings.tcl
ECO_SRC := $(ECO_BUILD)/src
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_CONFIG := signoff/cwb_eco.toml

# the content stamps of the ECO's own stages, as for the layout stages
define eco_content
$(ECO_STAMPS)/$(1).md5: $(2) FORCE
	@mkdir -p $(ECO_STAMPS)
	@md5sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# patched copy of the rtl, the design file and the mode-switch file list
$(eval $(call eco_content,src,$(ECO_PATCH) design.json tests/mode_switch/files.f $(wildcard rtl/*.sv rtl/lib/*.sv rtl/models/*.v)))
$(ECO_SRC)/design.json: $(ECO_STAMPS)/src.md5 eco/relocate.py
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests/mode_switch
	cp -r rtl design.json $(ECO_SRC)/
	cp tests/mode_switch/files.f $(ECO_SRC)/tests/mode_switch/
	patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH)
	python3 eco/relocate.py $(ECO_SRC) rtl/ $(ECO_SRC)/rtl/ design.json tests/mode_switch/files.f

# synthesis of the patched rtl, for equivalence
$(eval $(call eco_content,synth,$(ECO_SRC)/design.json $(SDC_FILES) tools/synth.tcl tools/tools.mk))
$(ECO_BUILD)/synth/cwb.v: $(ECO_STAMPS)/synth.md5
	mkdir -p $(ECO_BUILD)/synth
	python3 -c "import json; print('\n'.join(json.load(open('$(ECO_SRC)/design.json'))['files']))" > $(ECO_BUILD)/synth/files.txt
	$(call SYNTH_RUN,$(ECO_BUILD)/synth,$(ECO_BUILD)/synth/files.txt,constraints/cwb_full.sdc)

# the ECO stage on the 1.0 database
$(eval $(call eco_content,stage,$(BUILD)/final.odb eco/clock_eco.tcl $(ECO_SETTINGS) $(FLOW_COMMON)))
$(ECO_BUILD)/clock.def: $(ECO_STAMPS)/stage.md5
	mkdir -p $(ECO_BUILD)
	ECO_START=$(BUILD)/final.odb ECO_BUILD=$(ECO_BUILD) ECO_SETTINGS=$(ECO_SETTINGS) $(call PNR_RUN,eco/clock_eco.tcl,$(ECO_BUILD)/clock_eco.log) \
	  || { tail -20 $(ECO_BUILD)/clock_eco.log; exit 1; }
	grep "^clock_eco:" $(ECO_BUILD)/clock_eco.log | grep -v "fill removed"

$(ECO_BUILD)/clock.odb: $(ECO_BUILD)/clock.def

# Hold round on the changed clock root, with the margins and reports of the 1.0 hold ECO, since a
# slower or faster leg moves the port and clock gate checks.
$(ECO_BUILD)/eco/clock_%.txt: $(ECO_BUILD)/clock.odb $(ECO_BUILD)/clock.spef $(TIMING_COMMON)
	mkdir -p $(ECO_BUILD)/eco
	REPORT_STAGE=clock REPORT_SCENE=$* REPORT_DB=$(ECO_BUILD)/clock.odb REPORT_SPEF=$(ECO_BUILD)/clock.spef \
	  REPORT_DIR=$(ECO_BUILD)/eco $(call PNR_RUN,flow/timing_report.tcl,$(ECO_BUILD)/eco/clock_$*.log)

$(eval $(call eco_content,hold,$(ECO_BUILD)/clock.odb flow/eco.tcl $(ECO_SCENES:%=$(ECO_BUILD)/eco/clock_%.txt) $(FLOW_COMMON)))
$(ECO_BUILD)/hold.odb: $(ECO_STAMPS)/hold.md5
	ECO_DIR=$(ECO_BUILD) ECO_FROM=clock ECO_TO=hold ECO_KEEP_PLACED=1 $(call PNR_RUN,flow/eco.tcl,$(ECO_BUILD)/hold.log)

# fill and the delivered database
$(eval $(call eco_content,final,$(ECO_BUILD)/hold.odb flow/final.tcl $(FLOW_COMMON)))
$(ECO_BUILD)/final/cwb.def: $(ECO_STAMPS)/final.md5
	FINAL_FROM=$(ECO_BUILD)/hold.odb FINAL_DIR=$(ECO_BUILD) $(call PNR_RUN,flow/final.tcl,$(ECO_BUILD)/final.log)

$(ECO_BUILD)/final.odb $(ECO_BUILD)/final/cwb.v: $(ECO_BUILD)/final/cwb.def

$(eval $(call eco_content,gds,$(ECO_BUILD)/final/cwb.def flow/merge_gds.py))
$(ECO_BUILD)/final/cwb.gds: $(ECO_STAMPS)/gds.md5
	klayout -zz -r flow/merge_gds.py -rd def_file=$(ECO_BUILD)/final/cwb.def -rd gds_file=$@ > $(ECO_BUILD)/gds.log 2>&1

$(ECO_BUILD)/%.spef: $(ECO_BUILD)/%.def flow/extract.tcl flow/settings.tcl
	EXTRACT_DEF=$< EXTRACT_SPEF=$@ openroad -exit -no_splash -threads $(THREADS) flow/extract.tcl > $(ECO_BUILD)/$(subst /,_,$*)_extract.log 2>&1

# stage table of each clock leg from its pin to the mux output, on the 1.0 and the ECO database
STAGE_CORNERS := SS FF
define stage_table
$(1)/stages_$(2)_%.txt: $(1)/final.odb $(1)/final/cwb.spef flow/clock_stages.tcl flow/load_corner.tcl
	STAGE_CORNER=$$* STAGE_PORT=$(2) STAGE_PERIOD=$(3) STAGE_DB=$(1)/final.odb STAGE_SPEF=$(1)/final/cwb.spef \
	  $$(call PNR_RUN,flow/clock_stages.tcl,$(1)/stages_$(2)_$$*.log) || { tail -5 $(1)/stages_$(2)_$$*.log; exit 1; }
	sed -n '/^clock_stages:/,$$$$p' $(1)/stages_$(2)_$$*.log > $$@
endef
$(foreach build,$(BUILD) $(ECO_BUILD),$(eval $(call stage_table,$(build),clk_full,976.5625)))
$(foreach build,$(BUILD) $(ECO_BUILD),$(eval $(call stage_table,$(build),clk_red,1627.604)))

.PHONY: eco eco-picture eco-views eco-stages eco-clock-report eco-mode-switch eco-mode-switch-netlist eco-reset-x eco-own-checks eco-timing
eco: $(ECO_BUILD)/final/cwb.def $(ECO_BUILD)/final/cwb.gds $(ECO_BUILD)/final/cwb.spef $(ECO_BUILD)/synth/cwb.v
	grep -h "^timing:" $(ECO_BUILD)/eco/clock_*.txt
	grep "^eco:.*buffers before" $(ECO_BUILD)/hold.log

# the small picture of the delivered block that the README shows
eco-picture: $(ECO_BUILD)/final/cwb.def flow/picture.tcl
	PICTURE_DEF=$(ECO_BUILD)/final/cwb.def PICTURE=doc/layout.png PICTURE_RESOLUTION=0.25 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/picture.tcl > $(ECO_BUILD)/picture.log 2>&1

# hand-off views of the ECO database, the delivered one
eco-views: eco
	$(MAKE) views VIEW_BUILD=$(ECO_BUILD)

eco-stages: $(foreach build,$(BUILD) $(ECO_BUILD),$(foreach leg,clk_full clk_red,$(STAGE_CORNERS:%=$(build)/stages_$(leg)_%.txt)))
	tail -n 4 $^

# setup and hold of every mode and corner on the ECO database
eco-timing: $(ECO_BUILD)/final.odb $(ECO_BUILD)/final/cwb.spef
	mkdir -p $(ECO_BUILD)/timing
	status=0; for scene in $(ECO_SCENES); do \
	  REPORT_STAGE=eco REPORT_SCENE=$$scene REPORT_DB=$(ECO_BUILD)/final.odb REPORT_SPEF=$(ECO_BUILD)/final/cwb.spef \
	    REPORT_DIR=$(ECO_BUILD)/timing $(call PNR_RUN,flow/timing_report.tcl,$(ECO_BUILD)/timing/$$scene.log) || status=1; \
	  head -n 1 $(ECO_BUILD)/timing/eco_$$scene.txt || status=1; \
	done; exit $$status

# own checks on the ECO database
$(ECO_BUILD)/sdf/cwb_%.sdf: $(ECO_BUILD)/final.odb $(ECO_BUILD)/final/cwb.spef flow/sdf.tcl flow/load_corner.tcl $(SDC_FILES)
	mkdir -p $(ECO_BUILD)/sdf
	SDF_CORNER=$* SDF_DB=$(ECO_BUILD)/final.odb SDF_SPEF=$(ECO_BUILD)/final/cwb.spef SDF_DIR=$(ECO_BUILD)/sdf \
	  $(call PNR_RUN,flow/sdf.tcl,$(ECO_BUILD)/sdf/sdf_$*.log)

eco-clock-report: $(ECO_BUILD)/final.odb $(ECO_BUILD)/final/cwb.spef
	status=0; for mode in $(CLOCK_MODES); do \
	  CLOCK_MODE=$$mode CLOCK_DB=$(ECO_BUILD)/final.odb CLOCK_SPEF=$(ECO_BUILD)/final/cwb.spef \
	    $(call PNR_RUN,flow/clock_check.tcl,$(ECO_BUILD)/clock_check_$$mode.log) || status=1; \
	  grep -E "^(clock_|FIGURE)" $(ECO_BUILD)/clock_check_$$mode.log || { echo "clock_check: $$mode printed no result"; status=1; }; \
	done; exit $$status

eco-mode-switch: $(ECO_SRC)/design.json
	MODE_SWITCH_FILES=$(ECO_SRC)/tests/mode_switch/files.f BUILD_DIR=$(ECO_BUILD) bash tests/mode_switch/run.sh

eco-mode-switch-netlist: $(ECO_BUILD)/sdf/cwb_SS.sdf $(ECO_BUILD)/sdf/cwb_FF.sdf $(ECO_BUILD)/final/cwb.v
	status=0; for corner in SS FF; do \
	  NETLIST=$(ECO_BUILD)/final/cwb.v SDF_DIR=$(ECO_BUILD)/sdf BUILD_DIR=$(ECO_BUILD) \
	    bash tests/mode_switch/run_netlist.sh $$corner || status=1; \
	done; exit $$status

eco-reset-x: $(ECO_SRC)/design.json
	DESIGN_JSON=$(ECO_SRC)/design.json BUILD_DIR=$(ECO_BUILD) bash tests/reset_x/run.sh

eco-own-checks: $(ECO_BUILD)/final/cwb.def $(ECO_BUILD)/final/cwb.v
	$(MAKE) layout-figures FINAL_DIR=$(ECO_BUILD)/final
	$(MAKE) eco-clock-report
