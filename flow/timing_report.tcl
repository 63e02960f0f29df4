# Timing of one mode at one corner, read as sign-off reads it: that corner's libraries alone, the mode's
# constraints with their derates and uncertainty, and the wires as sign-off extracts them. Writes the worst slacks and
# every endpoint that the ECO margins name.
set stage $::env(REPORT_STAGE)
lassign [split $::env(REPORT_SCENE) _] mode corner
source flow/load_corner.tcl
set report_db [expr {[info exists ::env(REPORT_DB)] ? $::env(REPORT_DB) : "$build/$stage.odb"}]
set report_spef [expr {[info exists ::env(REPORT_SPEF)] ? $::env(REPORT_SPEF) : "$build/$stage.spef"}]
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "$build/eco"}]
read_db $report_db

# the extracted wires go in ahead of the constraints, whose port budgets take their reference register
# from the clock tree
read_spef $report_spef
set ::clock_tree_built 1
read_sdc constraints/cwb_$mode.sdc
set_propagated_clock [all_clocks]

# This timer infers a clock gating check on the divider's bypass in shift, which sign-off's does not. Its
# B input is the divider flop, which test_mode clears, so it is low from the first shift edge on.
set_disable_inferred_clock_gating [get_cells u_clk.u_divider.u_bypass]

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set lines {}
set below 0
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $eco_hold_margin] {
  lappend lines [format "hold %.2f %s %s" [get_property $path slack] \
    [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
  incr below
}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $eco_setup_guard] {
  lappend lines [format "setup %.2f %s %s" [get_property $path slack] \
    [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
}
set summary [format "timing: %s %s %s setup %.1f ps, hold %.1f ps, %d hold endpoints under %s ps" \
  $stage $mode $corner $setup $hold $below $eco_hold_margin]
puts $summary

file mkdir $report_dir
set out [open $report_dir/${stage}_${mode}_${corner}.txt w]
puts $out $summary
puts $out [join $lines \n]
close $out
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay min -fields {slew cap input_pins} -digits 1
