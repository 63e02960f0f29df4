source flow/load.tcl
read_db $build/stitch.odb
read_sdc constraints/cwb_full.sdc
source $platform/setRC.tcl
# estimates from the extraction rules, so that they foretell the extracted wires
set_extraction_rules_file $platform/rcx_patterns.rules
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# a buffer at every port that switches, then slews, loads and fanout, scan_en's tree among them
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/detail.odb
