source flow/load.tcl
read_db $::env(FIX_FROM)
source $platform/setRC.tcl
# estimates that follow the extraction rules, where the router can take them
if {[info exists ::env(ESTIMATE_HOOK)]} {
  source $::env(ESTIMATE_HOOK)
}
# A fix may be held to a range of layers, so that the masks above and below it stay as they are. Only the
# global route of the changed nets is held to it: the detailed router keeps the block's range, since with
# a narrower one it takes every wire above it for a fault and routes the whole block again.
lassign [split $signal_layers -] bottom top
if {[info exists ::env(FIX_LAYERS)]} {
  set signal_layers $::env(FIX_LAYERS)
  set clock_layers $::env(FIX_LAYERS)
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set fix_dir $::env(FIX_DIR)
file mkdir $fix_dir
set block [ord::get_db_block]

proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "metal_fix: no instance $name"
  }
  return $inst
}

# connection table, one pin a row
set table [open $::env(FIX_TABLE)]
set rows {}
while {[gets $table line] >= 0} {
  if {[string match #* $line] || [string match gate,* $line] || $line eq ""} {
    continue
  }
  lappend rows [split $line ,]
}
close $table

# No cell is added, moved, resized or removed: a spare's inputs leave its group's tie net, a tie-high
# cell's output gets a net, and a moved load leaves its old net. dont_touch is lifted for the change only.
set changed [dict create]
set cells_before [llength [$block getInsts]]
foreach row $rows {
  lassign $row gate name pin net_name
  set inst [find_inst $name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal_fix: no pin $pin on $name"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {![regexp {^(eco_\w+|spare_\d+_high)$} $net_name]} {
      error "metal_fix: no net $net_name"
    }
    set net [odb::dbNet_create $block $net_name]
    if {[regexp {^spare_(\d+)_high$} $net_name -> group]} {
      set tie_high [find_inst spare_${group}_tiehi_1]
      $tie_high setDoNotTouch 0
      [$tie_high findITerm H] connect $net
      $tie_high setDoNotTouch 1
      puts "metal_fix: spare_${group}_tiehi_1/H on $net_name"
    }
  }
  set old [$iterm getNet]
  if {$old ne "NULL" && [$old getName] eq $net_name} {
    puts "metal_fix: $gate $name/$pin stays on $net_name"
    continue
  }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    set old_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_kept
    dict set changed [$old getName] $old
  }
  set net_kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_kept
  $inst setDoNotTouch $kept
  dict set changed $net_name $net
  puts "metal_fix: $gate $name/$pin [expr {$old eq "NULL" ? "open" : [$old getName]}] -> $net_name"
}
if {[llength [$block getInsts]] != $cells_before} {
  error "metal_fix: the cell count changed"
}

# the changed nets are routed again, incrementally, around every other wire
global_route -start_incremental
foreach net [dict values $changed] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set fix_nets [lmap net [dict values $changed] {$net getName}]
set fix_route_options {}
if {[info exists ::env(FIX_LAYERS)]} {
  source $::env(FIX_ROUTE_HOOK)
}
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top {*}$fix_route_options \
  -output_drc $fix_dir/metal_fix_drc.rpt
puts "metal_fix: [llength $rows] pins connected, [dict size $changed] nets routed again"

file mkdir $fix_dir/final
write_db $fix_dir/final.odb
write_def $fix_dir/final/$design.def
write_verilog $fix_dir/final/$design.v
