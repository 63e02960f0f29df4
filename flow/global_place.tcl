source flow/load.tcl
read_db $build/scan.odb
read_sdc constraints/cwb_full.sdc
source $platform/setRC.tcl
# estimates that follow the extraction rules, where the router can take them
if {[info exists ::env(ESTIMATE_HOOK)]} {
  source $::env(ESTIMATE_HOOK)
}
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# utilization at the start of placement: cells and macros, scan flops in, taps out
set block [ord::get_db_block]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match TAPCELL* [$master getName]]} {
    set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
  }
}
set core [$block getCoreArea]
set utilization [expr {$used / (([$core xMax] - [$core xMin]) * double([$core yMax] - [$core yMin]))}]
odb::dbDoubleProperty_create $block start_utilization $utilization
puts [format "global_place: utilization %.2f%% at the start of placement" [expr {100 * $utilization}]]

global_placement -timing_driven -density $place_density

write_db $build/global.odb
