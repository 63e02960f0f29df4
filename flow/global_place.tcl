source flow/load.tcl
read_db $build/spares.odb
read_sdc constraints/cwb_full.sdc
source $platform/setRC.tcl
# estimates that follow the extraction rules, where the router can take them
if {[info exists ::env(ESTIMATE_HOOK)]} {
  source $::env(ESTIMATE_HOOK)
}
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# utilization at the start of placement: cells and macros, scan flops and spares in, taps out
set block [ord::get_db_block]
set used 0.0
set spares 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight])}]
  if {[string match spare_* [$inst getName]]} {
    set spares [expr {$spares + $area}]
  } elseif {![string match TAPCELL* [$master getName]]} {
    set used [expr {$used + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {([$core xMax] - [$core xMin]) * double([$core yMax] - [$core yMin])}]
set utilization [expr {($used + $spares) / $core_area}]
odb::dbDoubleProperty_create $block start_utilization $utilization
odb::dbDoubleProperty_create $block start_utilization_without_spares [expr {$used / $core_area}]
puts [format "global_place: utilization %.2f%% at the start of placement, %.2f%% without the spares" \
  [expr {100 * $utilization}] [expr {100 * $used / $core_area}]]

global_placement -timing_driven -density $place_density

write_db $build/global.odb
