TOOLS_MK := 1

# the layout platform, where the machine does not set it
export FLOW_HOME ?= /opt/orfs/flow

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

THREADS ?= 8
CLOCK_GATE_CELL ?= ICGx1_ASAP7_75t_SL
ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM

SYNTH_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,$(wildcard $(ASAP7_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_*.lib*)))
MACRO_LIBS = $(addprefix $(ASAP7_LIB)/,fakeram_256x64.lib fakeram7_256x32.lib fakeram_256x128.lib)

# synthesis of the whole rtl: folder, file list, constraints, top parameters, text macros
SYNTH_RUN = DESIGN_TOP=$(DESIGN_TOP) SYNTH_DIR=$(1) SYNTH_FILE_LIST=$(2) SYNTH_SDC=$(3) SYNTH_PARAMETERS="$(4)" \
  SYNTH_DEFINES="$(5)" \
  SYNTH_LIBS="$(SYNTH_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" THREADS=$(THREADS) CLOCK_GATE_CELL=$(CLOCK_GATE_CELL) \
  $(SYNTH) tools/synth.tcl > $(1)/synth.log 2>&1

# one layout stage: script, log
PNR_RUN = $(PNR) -exit -threads $(THREADS) $(1) > $(2) 2>&1

# tree builder options that only this router takes
export CTS_HOOK := tools/hooks/cts.tcl

# SDF writer options that only this router takes
export SDF_HOOK := tools/hooks/sdf.tcl

# estimates from the extraction rules, which only this router takes
export ESTIMATE_HOOK := tools/hooks/estimates.tcl

# detailed route of a metal-only fix held to a range of layers, with options that only this router takes
export FIX_ROUTE_HOOK := tools/hooks/fix_route.tcl

# equivalence of a netlist with the rtl: netlist, stages folder, work folder, "scan" for a layout netlist,
# text macros of the rtl, connection tables of the metal-only fixes that the netlist holds
EQUIV_RUN = EQUIV_DEFINES="$(5)" EQUIV_SPARES="$(6)" EQUIV_THREADS=$(THREADS) tools/equiv.sh $(1) $(2) $(3) $(4)
