set top $::env(DESIGN_TOP)
set out $::env(SYNTH_DIR)
file mkdir $out

# libraries, flops and clock buffers from the first (LVT)
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

# every flop must have a scan twin of the same polarity, and scan flops come later
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DHL* DLL*}
set_thread_count $::env(THREADS)

set sources {}
set list [open $::env(SYNTH_FILE_LIST)]
foreach line [split [read $list] \n] {
  if {[string trim $line] ne ""} {
    lappend sources [string trim $line]
  }
}
close $list
set parameters {}
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend parameters -parameter $parameter
}
# text macros
set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
  foreach define $::env(SYNTH_DEFINES) {
    lappend defines -define $define
  }
}
read_rtl -top $top {*}$parameters {*}$defines {*}$sources
set_reset_inputs {clk_rst_n core_rst_n ctl_rst_n}

# registers keep their names for the rtl comparison
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# register-level clock gates behind the root gates, with the kit's gate
set_clock_gating -cells $::env(CLOCK_GATE_CELL)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# root gates that are always open stay, as the tree is built from them
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]
synthesize -stages $out/stages
write_hints $out/stages

report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
write_netlist $out/$top.v
