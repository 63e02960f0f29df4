# clock insertion and skew of the routed block in one mode, slow corner alone, on the wires as sign-off
# extracts them
set corner SS
source flow/load_corner.tcl
set database $build/final.odb
set parasitics $build/final/$design.spef
if {[info exists ::env(CLOCK_DB)]} {
  set database $::env(CLOCK_DB)
  set parasitics $::env(CLOCK_SPEF)
}
read_db $database
read_spef $parasitics
set clock_report_mode $::env(CLOCK_MODE)
set ::clock_tree_built 1
read_sdc constraints/cwb_$clock_report_mode.sdc
set_propagated_clock [all_clocks]

# A leg gate built from a latch and a NAND launches the latch's output into the NAND's other input,
# and the timer carries that data arrival down the tree. The tree figures are the clock's own.
set gate_latches [get_cells -quiet u_clk.u_mux.*.u_latch]
if {[llength $gate_latches]} {
  set_disable_timing $gate_latches
}
source flow/clock_report.tcl

if {$clock_misses > 0} {
  puts "clock_check: $clock_report_mode FAIL"
  exit 1
}
puts "clock_check: $clock_report_mode PASS"
