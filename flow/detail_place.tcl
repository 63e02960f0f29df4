source flow/load.tcl
read_db $build/stitch.odb
read_sdc constraints/cwb_full.sdc
source $platform/setRC.tcl
# estimates that follow the extraction rules, where the router can take them
if {[info exists ::env(ESTIMATE_HOOK)]} {
  source $::env(ESTIMATE_HOOK)
}
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# a buffer at every port that switches, then slews, loads and fanout, scan_en's tree among them
buffer_ports -inputs -outputs

# Inputs under case analysis get no buffer from buffer_ports, and the functional constraints hold
# scan_en low, but it switches in capture, so it gets its input buffer here.
insert_buffer -net scan_en -buffer_cell $scan_enable_buffer -buffer_name scan_en_input -net_name scan_en_buffered

# The repair would take the held scan_en tree for a constant and leave its slews alone.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/detail.odb
