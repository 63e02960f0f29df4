source flow/load.tcl
read_db $build/detail.odb
read_sdc constraints/cwb_full.sdc
source $platform/setRC.tcl
# estimates from the extraction rules, so that they foretell the extracted wires
set_extraction_rules_file $platform/rcx_patterns.rules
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
