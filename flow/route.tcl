source flow/load.tcl
read_db $build/post_cts.odb
source flow/modes.tcl
source $platform/setRC.tcl
# estimates from the extraction rules, so that they foretell the extracted wires
set_extraction_rules_file $platform/rcx_patterns.rules
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# global routes, and repair on their parasitics
global_route -congestion_iterations 50
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_design
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

# tracks
lassign [split $signal_layers -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $build/route_drc.rpt

# timing on extracted wires
extract_parasitics -for_timing
source flow/clock_report.tcl
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -group_path_count 3 -format end

write_db $build/route.odb
