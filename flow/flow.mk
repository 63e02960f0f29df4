ifndef TOOLS_MK
include tools/tools.mk
endif

DESIGN_TOP ?= cwb
BUILD := build/cwb
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SDC_FILES := $(wildcard constraints/*.sdc)

# A stage is redone when the content of its inputs changes, not their dates: its stamp holds their
# checksums and is rewritten only when one of them differs.
STAMPS := $(BUILD)/stamps

define content
$(STAMPS)/$(1).md5: $(2) FORCE
	@mkdir -p $(STAMPS)
	@md5sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: FORCE
FORCE:

# synthesis
$(eval $(call content,synth,design.json $(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk))
$(BUILD)/synth/cwb.v: $(STAMPS)/synth.md5
	mkdir -p $(BUILD)/synth
	python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))" > $(BUILD)/synth/files.txt
	$(call SYNTH_RUN,$(BUILD)/synth,$(BUILD)/synth/files.txt,constraints/cwb_full.sdc)

# the same rtl with one circulant a cycle, for its cell count alone
$(eval $(call content,synth_circ1,design.json $(RTL_FILES) $(SDC_FILES) tools/synth.tcl))
$(BUILD)/synth_circ1/cwb.v: $(STAMPS)/synth_circ1.md5
	mkdir -p $(BUILD)/synth_circ1
	python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))" > $(BUILD)/synth_circ1/files.txt
	$(call SYNTH_RUN,$(BUILD)/synth_circ1,$(BUILD)/synth_circ1/files.txt,constraints/cwb_full.sdc,CIRC_PER_CYCLE=1)

# layout stages, each from the checkpoint before it
FLOW_COMMON := flow/settings.tcl flow/load.tcl tools/hooks/estimates.tcl $(SDC_FILES)

$(eval $(call content,floorplan,$(BUILD)/synth/cwb.v flow/floorplan.tcl flow/pins.tcl $(FLOW_COMMON)))
$(BUILD)/floorplan.odb: $(STAMPS)/floorplan.md5
	$(call PNR_RUN,flow/floorplan.tcl,$(BUILD)/floorplan.log)

$(eval $(call content,taps,$(BUILD)/floorplan.odb flow/taps.tcl $(FLOW_COMMON)))
$(BUILD)/taps.odb: $(STAMPS)/taps.md5
	$(call PNR_RUN,flow/taps.tcl,$(BUILD)/taps.log)

$(eval $(call content,grid,$(BUILD)/taps.odb flow/grid.tcl $(FLOW_COMMON)))
$(BUILD)/grid.odb: $(STAMPS)/grid.md5
	$(call PNR_RUN,flow/grid.tcl,$(BUILD)/grid.log)

$(eval $(call content,scan,$(BUILD)/grid.odb flow/scan_swap.tcl $(FLOW_COMMON)))
$(BUILD)/scan.odb: $(STAMPS)/scan.md5
	$(call PNR_RUN,flow/scan_swap.tcl,$(BUILD)/scan.log)

$(eval $(call content,spares,$(BUILD)/scan.odb flow/spares.tcl $(FLOW_COMMON)))
$(BUILD)/spares.odb: $(STAMPS)/spares.md5
	$(call PNR_RUN,flow/spares.tcl,$(BUILD)/spares.log)

$(eval $(call content,global,$(BUILD)/spares.odb flow/global_place.tcl $(FLOW_COMMON)))
$(BUILD)/global.odb: $(STAMPS)/global.md5
	$(call PNR_RUN,flow/global_place.tcl,$(BUILD)/global.log)

$(eval $(call content,stitch,$(BUILD)/global.odb flow/scan_stitch.tcl $(FLOW_COMMON)))
$(BUILD)/stitch.odb: $(STAMPS)/stitch.md5
	$(call PNR_RUN,flow/scan_stitch.tcl,$(BUILD)/stitch.log)

$(eval $(call content,detail,$(BUILD)/stitch.odb flow/detail_place.tcl $(FLOW_COMMON)))
$(BUILD)/detail.odb: $(STAMPS)/detail.md5
	$(call PNR_RUN,flow/detail_place.tcl,$(BUILD)/detail.log)

$(eval $(call content,repair,$(BUILD)/detail.odb flow/repair.tcl $(FLOW_COMMON)))
$(BUILD)/repair.odb: $(STAMPS)/repair.md5
	$(call PNR_RUN,flow/repair.tcl,$(BUILD)/repair.log)

$(eval $(call content,cts,$(BUILD)/repair.odb flow/cts.tcl tools/hooks/cts.tcl flow/clock_report.tcl $(FLOW_COMMON)))
$(BUILD)/cts.odb: $(STAMPS)/cts.md5
	$(call PNR_RUN,flow/cts.tcl,$(BUILD)/cts.log)

$(eval $(call content,post_cts,$(BUILD)/cts.odb flow/post_cts.tcl flow/modes.tcl flow/clock_report.tcl $(FLOW_COMMON)))
$(BUILD)/post_cts.odb: $(STAMPS)/post_cts.md5
	$(call PNR_RUN,flow/post_cts.tcl,$(BUILD)/post_cts.log)

$(eval $(call content,decaps,$(BUILD)/post_cts.odb flow/decaps.tcl $(FLOW_COMMON)))
$(BUILD)/decaps.odb: $(STAMPS)/decaps.md5
	$(call PNR_RUN,flow/decaps.tcl,$(BUILD)/decaps.log)

$(eval $(call content,route,$(BUILD)/decaps.odb flow/route.tcl flow/modes.tcl flow/clock_report.tcl $(FLOW_COMMON)))
$(BUILD)/route.odb: $(STAMPS)/route.md5
	$(call PNR_RUN,flow/route.tcl,$(BUILD)/route.log)

# timing of a checkpoint as sign-off reads it, one mode and corner a session
ECO_SCENES := full_SS full_FF reduced_SS reduced_FF shift_SS shift_FF capture_SS capture_FF
TIMING_COMMON := flow/timing_report.tcl flow/load_corner.tcl flow/settings.tcl $(SDC_FILES)

define timing_reports
$(BUILD)/eco/$(1)_%.txt: $(BUILD)/$(1).odb $(BUILD)/$(1).spef $(TIMING_COMMON)
	mkdir -p $(BUILD)/eco
	REPORT_STAGE=$(1) REPORT_SCENE=$$* $$(call PNR_RUN,flow/timing_report.tcl,$(BUILD)/eco/$(1)_$$*.log)
endef
$(foreach stage,route eco_1 eco,$(eval $(call timing_reports,$(stage))))

# hold ECO in two rounds, since a buffer before one load speeds up the others on its net
$(eval $(call content,eco_1,$(BUILD)/route.odb flow/eco.tcl $(ECO_SCENES:%=$(BUILD)/eco/route_%.txt) $(FLOW_COMMON)))
$(BUILD)/eco_1.odb: $(STAMPS)/eco_1.md5
	ECO_FROM=route ECO_TO=eco_1 $(call PNR_RUN,flow/eco.tcl,$(BUILD)/eco_1.log)

$(eval $(call content,eco,$(BUILD)/eco_1.odb flow/eco.tcl $(ECO_SCENES:%=$(BUILD)/eco/eco_1_%.txt) $(FLOW_COMMON)))
$(BUILD)/eco.odb: $(STAMPS)/eco.md5
	ECO_FROM=eco_1 ECO_TO=eco $(call PNR_RUN,flow/eco.tcl,$(BUILD)/eco.log)

# hold and setup of every mode and corner before and after the ECO
eco-report: $(foreach stage,route eco_1 eco,$(ECO_SCENES:%=$(BUILD)/eco/$(stage)_%.txt))
	head -q -n 1 $^

# the routed database with its fill
$(eval $(call content,final,$(BUILD)/eco.odb flow/final.tcl $(FLOW_COMMON)))
$(BUILD)/final/cwb.def: $(STAMPS)/final.md5
	$(call PNR_RUN,flow/final.tcl,$(BUILD)/final.log)

$(eval $(call content,final_gds,$(BUILD)/final/cwb.def flow/merge_gds.py))
$(BUILD)/final/cwb.gds: $(STAMPS)/final_gds.md5
	klayout -zz -r flow/merge_gds.py -rd def_file=$(BUILD)/final/cwb.def -rd gds_file=$@ > $(BUILD)/gds.log 2>&1

# Parasitics of a routed checkpoint, extracted by OpenROAD as sign-off extracts them, because the router's
# own extraction reads about 14% more wire capacitance and moves hold by over a picosecond.
$(BUILD)/%.spef: $(BUILD)/%.def flow/extract.tcl flow/settings.tcl
	EXTRACT_DEF=$< EXTRACT_SPEF=$@ openroad -exit -no_splash -threads $(THREADS) flow/extract.tcl > $(BUILD)/$(subst /,_,$*)_extract.log 2>&1

# DEF and netlist of a checkpoint, for the open tools, the early sign-off and the proof
$(BUILD)/%.def $(BUILD)/%.v: $(BUILD)/%.odb flow/write_def.tcl
	FLOW_STAGE=$* $(call PNR_RUN,flow/write_def.tcl,$(BUILD)/$*_def.log)

# the synthesized and the placed netlist against the rtl
equiv: $(BUILD)/synth/cwb.v $(BUILD)/repair.v
	$(call EQUIV_RUN,$(BUILD)/synth/cwb.v,$(BUILD)/synth/stages,$(BUILD)/equiv_synth)
	$(call EQUIV_RUN,$(BUILD)/repair.v,$(BUILD)/synth/stages,$(BUILD)/equiv_repair,scan)

.PHONY: synth synth-circ1 floorplan place cts route final flow-check early equiv eco-report
synth: $(BUILD)/synth/cwb.v
synth-circ1: $(BUILD)/synth_circ1/cwb.v
floorplan: $(BUILD)/grid.odb
place: $(BUILD)/repair.odb $(BUILD)/repair.def
cts: $(BUILD)/cts.odb $(BUILD)/cts.def
route: $(BUILD)/route.odb $(BUILD)/route.def
final: $(BUILD)/final/cwb.def $(BUILD)/final/cwb.gds eco-report

# the placed design against the floorplan and scan plan
flow-check: $(BUILD)/repair.odb
	FLOW_STAGE=repair $(call PNR_RUN,flow/check_plan.tcl,$(BUILD)/check_plan.log) || { cat $(BUILD)/check_plan.log; exit 1; }
	grep "^check_plan:" $(BUILD)/check_plan.log

early: $(BUILD)/repair.def
	signoff run signoff/cwb.toml --early $(BUILD)/repair.def

# picture of a checkpoint, drawn by OpenROAD from its DEF
$(BUILD)/%.png: $(BUILD)/%.def flow/picture.tcl
	FLOW_STAGE=$* QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl > $(BUILD)/$*_png.log 2>&1

# clock insertion and skew of the routed block from the pins in every mode, against the clock plan
$(BUILD)/final.odb: $(BUILD)/final/cwb.def

CLOCK_MODES := full reduced shift capture

clock-report: $(BUILD)/final.odb $(BUILD)/final/cwb.spef
	status=0; for mode in $(CLOCK_MODES); do \
	  CLOCK_MODE=$$mode $(call PNR_RUN,flow/clock_check.tcl,$(BUILD)/clock_check_$$mode.log) || status=1; \
	  grep -E "^(clock_|FIGURE)" $(BUILD)/clock_check_$$mode.log || { echo "clock_check: $$mode printed no result"; status=1; }; \
	done; exit $$status

# delays of the routed block at SS and FF, one corner a session
$(BUILD)/sdf/cwb_%.sdf: $(BUILD)/final.odb $(BUILD)/final/cwb.spef flow/sdf.tcl flow/load_corner.tcl $(SDC_FILES)
	mkdir -p $(BUILD)/sdf
	SDF_CORNER=$* $(call PNR_RUN,flow/sdf.tcl,$(BUILD)/sdf/sdf_$*.log)

# stage table of each clock leg from its pin to the mux output, late delays at SS and early ones at FF
define stage_table
$(BUILD)/stages_$(1)_%.txt: $(BUILD)/final.odb $(BUILD)/final/cwb.spef flow/clock_stages.tcl flow/load_corner.tcl
	STAGE_CORNER=$$* STAGE_PORT=$(1) STAGE_PERIOD=$(2) STAGE_DB=$(BUILD)/final.odb STAGE_SPEF=$(BUILD)/final/cwb.spef \
	  $$(call PNR_RUN,flow/clock_stages.tcl,$(BUILD)/stages_$(1)_$$*.log) || { tail -5 $(BUILD)/stages_$(1)_$$*.log; exit 1; }
	sed -n '/^clock_stages:/,$$$$p' $(BUILD)/stages_$(1)_$$*.log > $$@
endef
$(eval $(call stage_table,clk_full,976.5625))
$(eval $(call stage_table,clk_red,1627.604))

.PHONY: clock-stages
clock-stages: $(foreach leg,clk_full clk_red,$(BUILD)/stages_$(leg)_SS.txt $(BUILD)/stages_$(leg)_FF.txt)
	tail -n 4 $^

# stages of the latest clk_core path in full mode at SS, against the rows of the clock plan
$(BUILD)/clock_path.txt: $(BUILD)/final.odb $(BUILD)/final/cwb.spef flow/clock_path.tcl flow/clock_report.tcl flow/load_corner.tcl
	$(call PNR_RUN,flow/clock_path.tcl,$(BUILD)/clock_path.log) || { tail -5 $(BUILD)/clock_path.log; exit 1; }
	grep -E '^(clock_path|FIGURE clock_stage)' $(BUILD)/clock_path.log > $@

.PHONY: clock-path
clock-path: $(BUILD)/clock_path.txt
	cat $<

# the small picture of the routed block that the README shows
picture: $(BUILD)/final/cwb.def flow/picture.tcl
	FLOW_STAGE=final/cwb PICTURE=doc/layout.png PICTURE_RESOLUTION=0.25 QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl > $(BUILD)/picture.log 2>&1

# hand-off views of a routed block (VIEW_BUILD, this build unless named): database, DEF, GDS, LEF,
# netlist, SPEF, Liberty for each functional mode at SS, TT and FF, the SDC of each mode, capture among
# them, the pin order and the spare map
VIEW_BUILD ?= $(BUILD)

views: $(VIEW_BUILD)/final.odb $(VIEW_BUILD)/final/cwb.def $(VIEW_BUILD)/final/cwb.spef $(VIEW_BUILD)/final/cwb.gds flow/views.tcl flow/spare_map.tcl scripts/pin_order.py $(SDC_FILES)
	rm -rf $(VIEW_BUILD)/views
	mkdir -p $(VIEW_BUILD)/views
	cp $(VIEW_BUILD)/final/cwb.spef $(VIEW_BUILD)/views/
	VIEW_BUILD=$(VIEW_BUILD) VIEW_STEP=layout $(call PNR_RUN,flow/views.tcl,$(VIEW_BUILD)/views_layout.log)
	for mode in full reduced shift capture; do \
	  corners="SS TT FF"; if [ $$mode = shift ] || [ $$mode = capture ]; then corners=TT; fi; \
	  for corner in $$corners; do \
	    VIEW_BUILD=$(VIEW_BUILD) VIEW_STEP=timing VIEW_MODE=$$mode VIEW_CORNER=$$corner $(call PNR_RUN,flow/views.tcl,$(VIEW_BUILD)/views_$${mode}_$$corner.log) || exit 1; \
	  done; \
	done
	cp $(VIEW_BUILD)/final.odb $(VIEW_BUILD)/views/cwb.odb
	cp $(VIEW_BUILD)/final/cwb.def $(VIEW_BUILD)/final/cwb.gds $(VIEW_BUILD)/views/
# The router stamps its name and build into each view. The committed kinds name their generator in its
# place, so that a rebuild compares equal whichever build of the router wrote it.
	sed -i 's|generated-by: [^*]*[^* ]|generated by flow/views.tcl from the routed block|' \
	  $(VIEW_BUILD)/views/cwb.lef $(VIEW_BUILD)/views/*.lib $(VIEW_BUILD)/views/*.sdc
	python3 scripts/pin_order.py $(VIEW_BUILD)/final/cwb.def $(VIEW_BUILD)/views/cwb_pin_order.csv
	VIEW_BUILD=$(VIEW_BUILD) $(call PNR_RUN,flow/spare_map.tcl,$(VIEW_BUILD)/views_spares.log)
	ls -l $(VIEW_BUILD)/views

# the small views, committed for the chip team and held equal to the built ones by sign-off
.PHONY: views-commit
views-commit: views
	rm -rf views
	mkdir views
	cp $(VIEW_BUILD)/views/cwb.lef $(VIEW_BUILD)/views/*.lib $(VIEW_BUILD)/views/*.sdc $(VIEW_BUILD)/views/cwb_pin_order.csv \
	  $(VIEW_BUILD)/views/cwb_spare_map.csv views/
	ls -l views
