source flow/load.tcl
read_db $build/decaps.odb
source flow/modes.tcl
source $platform/setRC.tcl
# estimates that follow the extraction rules, where the router can take them
if {[info exists ::env(ESTIMATE_HOOK)]} {
  source $::env(ESTIMATE_HOOK)
}
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# global routes, and repair on their parasitics
global_route -congestion_iterations 50
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# capture leaves scan_en free, so its tree's slews are repaired there
repair_design
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

# tracks
lassign [split $signal_layers -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $build/route_drc.rpt

# timing on extracted wires, handed to the timer through a SPEF
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route_router.spef
read_spef $build/route_router.spef
source flow/clock_report.tcl
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -group_path_count 3 -format end

write_db $build/route.odb
