source flow/load.tcl
source $::env(ECO_SETTINGS)
set eco_build $::env(ECO_BUILD)
read_db $::env(ECO_START)
source $platform/setRC.tcl
# estimates that follow the extraction rules, where the router can take them
if {[info exists ::env(ESTIMATE_HOOK)]} {
  source $::env(ESTIMATE_HOOK)
}
set_routing_layers -signal $signal_layers -clock $clock_layers

set db [ord::get_db]
set block [ord::get_db_block]
set changed {}
set touched {}
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    puts "clock_eco: FAIL no instance $name"
    exit 1
  }
  return $inst
}
proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    puts "clock_eco: FAIL no cell $name"
    exit 1
  }
  return $master
}

global_route -start_incremental

# The clock mux cells are kept from repair by dont_touch, which the change lifts for a moment.
set join [find_inst u_clk.u_mux.u_join]
$join setDoNotTouch 0
foreach net [list [[$join findITerm Y] getNet] [[$join findITerm A] getNet] [[$join findITerm B] getNet] [[$join findITerm C] getNet]] {
  $net setDoNotTouch 0
}

# join cell of the patch
puts "clock_eco: u_clk.u_mux.u_join [[$join getMaster] getName] -> $eco_join_cell"
if {![$join swapMaster [find_master $eco_join_cell]]} {
  puts "clock_eco: FAIL $eco_join_cell does not replace [[$join getMaster] getName]"
  exit 1
}
lappend changed $join
lappend touched [[$join findITerm Y] getNet]

# A latch and a NAND gate in place of a leg's clock gate give the leg's clock inverted, for the NAND join.
foreach gate $eco_inverting_gates {
  lassign $gate gate_name prefix latch_cell nand_cell join_pin net_name
  set icg [find_inst $gate_name]
  $icg setDoNotTouch 0
  set clock_net [[$icg findITerm CLK] getNet]
  set enable_net [[$icg findITerm ENA] getNet]
  set old_net [[$icg findITerm GCLK] getNet]
  foreach net [list $clock_net $enable_net $old_net] {
    $net setDoNotTouch 0
  }
  set latch [odb::dbInst_create $block [find_master $latch_cell] $prefix.u_latch]
  set nand [odb::dbInst_create $block [find_master $nand_cell] $prefix.u_nand]
  set latched_net [odb::dbNet_create $block $prefix.enable_latched]
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  foreach iterm [$icg getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      $iterm disconnect
    }
  }
  [$join findITerm $join_pin] disconnect
  [$latch findITerm CLK] connect $clock_net
  [$latch findITerm D] connect $enable_net
  [$latch findITerm Q] connect $latched_net
  [$nand findITerm A] connect $clock_net
  [$nand findITerm B] connect $latched_net
  [$nand findITerm Y] connect $net
  [$join findITerm $join_pin] connect $net
  foreach inst [list $latch $nand] {
    $inst setLocation {*}[$icg getLocation]
    $inst setPlacementStatus PLACED
    lappend changed $inst
  }
  odb::dbInst_destroy $icg
  if {[llength [$old_net getITerms]] == 0} {
    odb::dbNet_destroy $old_net
  }
  puts "clock_eco: $gate_name -> $prefix.u_latch $latch_cell and $prefix.u_nand $nand_cell, driving u_join/$join_pin"
  lappend touched $clock_net $enable_net $latched_net $net
}

# An inverter between each leg's gate and its join pin, placed beside the gate or beside the join, which
# decides whether the inverter or the gate drives the leg's long wire.
foreach leg $eco_leg_inverters {
  lassign $leg gate_name inverter_name inverter_cell join_pin net_name
  set gate [find_inst $gate_name]
  set gate_net [[$gate findITerm GCLK] getNet]
  $gate_net setDoNotTouch 0
  set inverter [odb::dbInst_create $block [find_master $inverter_cell] $inverter_name]
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  [$join findITerm $join_pin] disconnect
  [$inverter findITerm A] connect $gate_net
  [$inverter findITerm Y] connect $net
  [$join findITerm $join_pin] connect $net
  if {$eco_inverter_site eq "gate"} {
    $inverter setLocation {*}[$gate getLocation]
  } else {
    $inverter setLocation {*}[$join getLocation]
  }
  $inverter setPlacementStatus PLACED
  puts "clock_eco: $inverter_name $inverter_cell between $gate_name/GCLK and u_join/$join_pin"
  lappend changed $inverter
  lappend touched $gate_net $net
}

# Tree buffers between a clock pin and its leg come out, and the pin drives their loads.
foreach buffer_name $eco_port_buffers {
  set buffer [find_inst $buffer_name]
  $buffer setDoNotTouch 0
  set input_net [[$buffer findITerm A] getNet]
  set output_net [[$buffer findITerm Y] getNet]
  $input_net setDoNotTouch 0
  $output_net setDoNotTouch 0
  set loads [$output_net getITerms]
  foreach iterm $loads {
    set load [$iterm getInst]
    if {$load ne $buffer} {
      set held [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $input_net
      $load setDoNotTouch $held
    }
  }
  puts "clock_eco: removed $buffer_name, [llength $loads] pins moved to [$input_net getName]"
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output_net
  lappend touched $input_net
}
# resized tree buffers of the clock pins
foreach resized $eco_port_buffer_cells {
  lassign $resized buffer_name buffer_cell
  set buffer [find_inst $buffer_name]
  $buffer setDoNotTouch 0
  puts "clock_eco: $buffer_name [[$buffer getMaster] getName] -> $buffer_cell"
  if {![$buffer swapMaster [find_master $buffer_cell]]} {
    puts "clock_eco: FAIL $buffer_cell does not replace [[$buffer getMaster] getName]"
    exit 1
  }
  lappend changed $buffer
  lappend touched [[$buffer findITerm A] getNet] [[$buffer findITerm Y] getNet]
}

# A clock pin that now meets logic gets a tree buffer, placed beside its loads.
foreach port_buffer $eco_port_buffers_added {
  lassign $port_buffer port_name buffer_cell buffer_name net_name
  set port_net [[$block findBTerm $port_name] getNet]
  $port_net setDoNotTouch 0
  set buffer [odb::dbInst_create $block [find_master $buffer_cell] $buffer_name]
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  set loads [$port_net getITerms]
  foreach iterm $loads {
    set load [$iterm getInst]
    set held [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $load setDoNotTouch $held
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[[[lindex $loads 0] getInst] getLocation]
  $buffer setPlacementStatus PLACED
  puts "clock_eco: $buffer_name $buffer_cell between $port_name and [llength $loads] pins"
  lappend changed $buffer
  lappend touched $port_net $net
}

global_connect
foreach inst $changed {
  $inst setDoNotTouch 1
}

# Fill is cleared around the changed cells, which alone are legalized.
set halo [$block micronsToDbu $eco_clear_halo]
set cleared 0
foreach inst $changed {
  set box [$inst getBBox]
  set x_low [expr {[$box xMin] - $halo}]
  set x_high [expr {[$box xMax] + $halo}]
  set y_low [expr {[$box yMin] - $halo}]
  set y_high [expr {[$box yMax] + $halo}]
  foreach other [$block getInsts] {
    if {![string match FILLER* [[$other getMaster] getName]]} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMax] > $x_low && [$other_box xMin] < $x_high && [$other_box yMax] > $y_low && [$other_box yMin] < $y_high} {
      puts "clock_eco: fill removed [$other getName]"
      odb::dbInst_destroy $other
      incr cleared
    }
  }
}
puts "clock_eco: $cleared fill cells removed"

# The clock root cells are fixed (FIRM), so the changed ones are freed for legalization and fixed again after it.
foreach inst $changed {
  $inst setPlacementStatus PLACED
}
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach inst $changed {
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] x y
  puts [format "clock_eco: %s at %.3f %.3f" [$inst getName] [$block dbuToMicrons $x] [$block dbuToMicrons $y]]
}

# the touched nets are routed again, and the rest keep their wires
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "clock_eco: reroute [$net getName]"
}
global_route -end_incremental
lassign [split $signal_layers -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $eco_build/route_drc.rpt

# The hold round and the fill come after this checkpoint.
write_db $eco_build/clock.odb
write_def $eco_build/clock.def
