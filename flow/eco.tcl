source flow/load.tcl
set from $::env(ECO_FROM)
set to $::env(ECO_TO)
set eco_dir [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : $build}]
read_db $eco_dir/$from.odb
source $platform/setRC.tcl
# estimates that follow the extraction rules, where the router can take them
if {[info exists ::env(ESTIMATE_HOOK)]} {
  source $::env(ESTIMATE_HOOK)
}
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Hold endpoints under the margin and setup slack near them, in every mode and corner, from the sign-off
# reading of the routed block (flow/timing_report.tcl, one mode and corner a session).
set hold [dict create]
set setup [dict create]
foreach scene $eco_scenes {
  set file [open $eco_dir/eco/${from}_$scene.txt]
  gets $file summary
  puts "eco: $summary"
  while {[gets $file line] >= 0} {
    lassign $line kind slack endpoint
    set table [expr {$kind eq "hold" ? "hold" : "setup"}]
    if {![dict exists [set $table] $endpoint] || $slack < [dict get [set $table] $endpoint]} {
      dict set $table $endpoint $slack
    }
  }
  close $file
}

# Each endpoint gets enough delay buffers before it to clear the margin, where its setup slack pays for them.
# A filled database gives up its fill, which the final stage places again. The decaps are of the
# same cell class, so the fill is taken out by name.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
global_route -start_incremental
set buffers 0
set endpoints 0
set skipped {}
dict for {endpoint slack} $hold {
  set count [expr {int(ceil(($eco_hold_margin - $slack) / $eco_buffer_hold))}]
  set cost [expr {$count * $eco_buffer_setup + $eco_setup_reserve}]
  set room [expr {[dict exists $setup $endpoint] ? [dict get $setup $endpoint] : $eco_setup_guard}]
  if {![llength [get_pins -quiet $endpoint]]} {
    lappend skipped "$endpoint (port)"
    continue
  }
  if {$room < $cost} {
    lappend skipped [format "%s (setup %.1f ps, %d buffers need %.0f)" $endpoint $room $count $cost]
    continue
  }
  puts [format "eco: %s, hold %.2f ps, setup %.1f ps, %d buffers" $endpoint $slack $room $count]
  # the memories are kept from repair by dont_touch, which a buffer before one of their pins can lift for a moment
  set owner [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects [get_pins $endpoint]]]]
  set held [$owner isDoNotTouch]
  $owner setDoNotTouch 0
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $eco_hold_buffer -load_pins [get_pins $endpoint] -buffer_name ${to}_hold -net_name ${to}_hold
    incr buffers
  }
  $owner setDoNotTouch $held
  incr endpoints
}
foreach endpoint $skipped {
  puts "eco: left alone $endpoint"
}
puts "eco: $buffers buffers before $endpoints endpoints, [llength $skipped] left alone"

# On a database that has been handed off (ECO_KEEP_PLACED), only the new buffers may move.
set held {}
if {[info exists ::env(ECO_KEEP_PLACED)]} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match ${to}_hold* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental

lassign [split $signal_layers -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $eco_dir/${to}_drc.rpt

write_db $eco_dir/$to.odb
