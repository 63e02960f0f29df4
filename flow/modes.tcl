# Full and reduced share one layout, so repair times both; the mux makes their trees alike and the
# reduced clock is slower, so only hold can differ. Capture times the same trees under clk_scan, with
# scan_en switching. Shift is left to sign-off.
set ::clock_tree_built 1

set slow_libs {}
set fast_libs {}
foreach lib [get_libs *] {
  set name [get_name $lib]
  if {[string match *_SS_* $name] || [string match fakeram* $name]} {
    lappend slow_libs $name
  }
  if {[string match *_FF_* $name] || [string match fakeram* $name]} {
    lappend fast_libs $name
  }
}

# Full takes over the session's slow and fast scenes. Every other mode gets its own scenes before its
# constraints are read, because the port budgets take their reference register from the arrivals in
# the scenes that exist at that moment. Read without them, capture's budgets were measured in full's
# scenes, where clk_scan is held low, and fell back to the ideal clk_scan edge.
read_sdc -mode full constraints/cwb_full.sdc
foreach mode {reduced capture} {
  set_mode $mode
  define_scene ${mode}_slow -mode $mode -liberty [lsort -unique $slow_libs]
  define_scene ${mode}_fast -mode $mode -liberty [lsort -unique $fast_libs]
  read_sdc -mode $mode constraints/cwb_$mode.sdc
}

# The timer infers a clock gating check on the divider's bypass in capture, which sign-off's does not
# (flow/timing_report.tcl leaves it out too). Its B input is the divider flop, which test_mode clears.
# Left in, it read -46.5 ps of hold on the clock path, which the repair cannot buffer.
set_mode capture
set_disable_inferred_clock_gating [get_cells u_clk.u_divider.u_bypass]

foreach mode {capture reduced full} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
