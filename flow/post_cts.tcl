source flow/load.tcl
read_db $build/cts.odb
source flow/modes.tcl
source $platform/setRC.tcl
# estimates that follow the extraction rules, where the router can take them
if {[info exists ::env(ESTIMATE_HOOK)]} {
  source $::env(ESTIMATE_HOOK)
}
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Hold at both corners of every mode, then what setup lost to it. Setup repair skips its closing pass:
# with capture in the session that pass resized 1,380 cells on paths that met, full mode's setup at SS
# fell by 9 ps, and the route stage did not win it back. On full and reduced alone it changed nothing.
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
detailed_placement
check_placement -verbose

estimate_parasitics -placement
source flow/clock_report.tcl
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -group_path_count 3 -format end

write_db $build/post_cts.odb
