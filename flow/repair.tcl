source flow/load.tcl
read_db $build/detail.odb
read_sdc constraints/cwb_full.sdc
source $platform/setRC.tcl
# estimates that follow the extraction rules, where the router can take them
if {[info exists ::env(ESTIMATE_HOOK)]} {
  source $::env(ESTIMATE_HOOK)
}
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end

write_db $build/repair.odb
