source flow/load.tcl
source flow/clock_domain.tcl
read_db $build/$::env(FLOW_STAGE).odb

set block [ord::get_db_block]
set dbu [$block getDefUnits]
# misses are counted by kind, and the first few of each kind are printed
set misses 0
array set seen {}
proc miss {kind text} {
  global misses seen
  incr misses
  if {![info exists seen($kind)]} {
    set seen($kind) 0
  }
  if {[incr seen($kind)] <= 5} {
    puts "check_plan: MISS $text"
  }
}
proc um {value} {
  global dbu
  expr {$value / double($dbu)}
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [expr {[$core xMax] - [$core xMin]}]] * [um [expr {[$core yMax] - [$core yMin]}]]}]

# utilization at the start of placement, as the placement step recorded it
set start [odb::dbDoubleProperty_find $block start_utilization]
if {$start eq "NULL"} {
  miss utilization "no utilization was recorded at the start of placement"
} else {
  set utilization [$start getValue]
  puts [format "check_plan: utilization %.2f%% at the start of placement" [expr {100 * $utilization}]]
  if {abs($utilization - $start_utilization) > 0.02} {
    miss utilization [format "utilization %.2f%% at the start of placement is not within 2 points of %.0f%%" [expr {100 * $utilization}] [expr {100 * $start_utilization}]]
  }
}

# outline
set width [um [expr {[$die xMax] - [$die xMin]}]]
set height [um [expr {[$die yMax] - [$die yMin]}]]
puts [format "check_plan: die %.3f x %.3f um, aspect %.2f" $width $height [expr {$width / $height}]]
if {abs($width / $height - $aspect_ratio) > 0.1} {
  miss outline [format "aspect %.2f is not within 0.1 of %.2f" [expr {$width / $height}] $aspect_ratio]
}

# macros: orientation, edge, grid and keep-outs
set grid [expr {round(0.001 * $dbu)}]
set expected {}
set banks {}
set ranges {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x64"} {
    lappend banks $inst
  } elseif {$master eq "fakeram_256x128"} {
    lappend ranges $inst
  } elseif {$master eq "fakeram7_256x32"} {
    set link $inst
  }
}
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
foreach inst [concat $banks $ranges [list $link]] {
  set box [$inst getBBox]
  set name [$inst getName]
  set orient [$inst getOrient]
  set north [expr {[$box yMax] == [$core yMax]}]
  set south [expr {[$box yMin] == [$core yMin]}]
  set pins_east [expr {$orient in {R180 MY}}]
  set pins_down [expr {$orient in {R180 MX}}]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    miss macro "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    miss macro "$name is off the manufacturing grid"
  }
  if {!$north && !$south} {
    miss macro "$name is flush with neither the north nor the south core edge"
  }
  if {$north != $pins_down} {
    miss macro "$name ($orient) does not face its control pins toward the logic"
  }
  if {$inst eq $link && !$pins_east} {
    miss macro "$name ($orient) does not face the middle of the die"
  }
  if {[[$inst getMaster] getName] eq "fakeram_256x64" && [$box xMax] > $centre} {
    miss macro "$name lies east of the centre line"
  }

  # the first pin's centre lies on an M4 track
  set track_pitch [expr {round(0.048 * $dbu)}]
  set track_offset [expr {round(0.012 * $dbu)}]
  set pin_box [[$inst findITerm "rd_out\[0\]"] getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {($pin_y - [$die yMin] - $track_offset) % $track_pitch} {
    miss macro "$name has its M4 pins off the tracks"
  }

  # a hard blockage covers the macro and its halo
  set halo [expr {round($macro_halo * $dbu)}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set b [$blockage getBBox]
    if {![$blockage isSoft] && [$b xMin] <= [$box xMin] - $halo && [$b yMin] <= [$box yMin] - $halo \
        && [$b xMax] >= [$box xMax] + $halo && [$b yMax] >= [$box yMax] + $halo} {
      set covered 1
    }
  }
  if {!$covered} {
    miss halo "$name has no hard halo of $macro_halo um"
  }
}
# the range tables are a facing pair on the north edge with the centre line below them
set pair [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $ranges]
lassign $pair west east
if {[$west getOrient] ni {R180 MY} || [$east getOrient] ni {R0 MX}} {
  miss macro "the range tables ([$west getOrient], [$east getOrient]) do not face each other"
}
if {$centre < [[$west getBBox] xMin] || $centre > [[$east getBBox] xMax]} {
  miss macro "the centre line does not run below the range tables"
}
puts "check_plan: [llength $banks] banks, [llength $ranges] range tables, link RAM [$link getName]"

# pin channels hold buffers and inverters at most
set soft 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    continue
  }
  incr soft
  set b [$blockage getBBox]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set master [[$inst getMaster] getName]
    if {[$box xMin] >= [$b xMin] && [$box xMax] <= [$b xMax] && [$box yMin] >= [$b yMin] && [$box yMax] <= [$b yMax] \
        && ![regexp {^(BUF|HB|INV|TAPCELL)} $master]} {
      miss channel "[$inst getName] ($master) stands in a pin channel"
    }
  }
}
if {$soft < 5} {
  miss channel "$soft soft blockages, not one over each of the 5 pin channels"
}

# pins by edge, in the order of the settings, clocks at the middle of the south edge
set buses [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bit 0
  if {![regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    set base $name
  }
  dict lappend buses $base [list $bit $name]
}
proc order_of {buses groups} {
  set names {}
  foreach base [concat {*}$groups] {
    if {![dict exists $buses $base]} {
      miss pins "the pin order names $base, which is no port"
      continue
    }
    foreach pair [lsort -integer -index 0 [dict get $buses $base]] {
      lappend names [lindex $pair 1]
    }
  }
  return $names
}
set wanted [dict create \
  west [order_of $buses [list $pin_order_west]] \
  east [order_of $buses $pin_order_east] \
  south [order_of $buses [concat $pin_order_south_west [list $pin_order_clock] $pin_order_south_east]]]
set ordered [concat {*}[dict values $wanted]]
set found [dict create west {} east {} south {} north {} inside {}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {$name ni $ordered} {
    miss pins "pin $name has no place in the pin order"
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set side [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" : [$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" : "inside"}]
  dict lappend found $side [list [expr {$side eq "south" ? $x : $y}] $name]
  if {$name in $clock_ports && abs($x - $centre) > $clock_pin_span * $dbu / 2 + 1} {
    miss pins "clock pin $name is [format %.1f [um [expr {$x - $centre}]]] um from the middle of the south edge"
  }
}

# along each edge, exactly the wanted order, no pin beside a macro, clocks spaced from their neighbours
foreach side {west east south} {
  set row [lsort -integer -index 0 [dict get $found $side]]
  set names [lmap pin $row {lindex $pin 1}]
  if {$names ne [dict get $wanted $side]} {
    set index 0
    while {[lindex $names $index] eq [lindex [dict get $wanted $side] $index]} {
      incr index
    }
    miss pins "$side edge: pin [expr {$index + 1}] is [lindex $names $index], the order wants [lindex [dict get $wanted $side] $index]"
  }
  for {set index 1} {$index < [llength $row]} {incr index} {
    lassign [lindex $row [expr {$index - 1}]] before before_name
    lassign [lindex $row $index] at name
    set least [expr {round([tcl::mathfunc::min $pin_pitch_west $pin_pitch_east $pin_pitch_south] * $dbu)}]
    if {$name in $clock_ports || $before_name in $clock_ports} {
      set least [expr {round($clock_pin_pitch * $dbu)}]
    }
    if {$at - $before < $least} {
      miss pins "$before_name and $name are [um [expr {$at - $before}]] um apart, under [um $least] um"
    }
  }
  foreach pin $row {
    lassign $pin at name
    foreach inst [concat $banks $ranges $link] {
      set box [$inst getBBox]
      set halo [expr {round($macro_halo * $dbu)}]
      set near [expr {$side eq "west" ? [$box xMin] - [$die xMin] : $side eq "east" ? [$die xMax] - [$box xMax] : [$box yMin] - [$die yMin]}]
      set low [expr {$side eq "south" ? [$box xMin] : [$box yMin]}]
      set high [expr {$side eq "south" ? [$box xMax] : [$box yMax]}]
      if {$near <= 2 * $halo && $at > $low - $halo && $at < $high + $halo} {
        miss pins "pin $name on the $side edge lies beside [$inst getName]"
      }
    }
  }
}
foreach side {north inside} {
  foreach pin [dict get $found $side] {
    miss pins "pin [lindex $pin 1] is on the $side edge"
  }
}

# routing layers
lassign [split $signal_layers -] low high
set top [[[$block getDataBase] getTech] findLayer $high]
if {[$top getRoutingLevel] > [[[[$block getDataBase] getTech] findLayer M7] getRoutingLevel]} {
  miss layers "signal layers reach $high, above M7"
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [$top getRoutingLevel]} {
        miss layers "pin [$bterm getName] is on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[$shape isVia] == 0 && [[$shape getTechLayer] getRoutingLevel] > [$top getRoutingLevel]} {
        miss layers "net [$net getName] runs on [[$shape getTechLayer] getName]"
        break
      }
    }
  }
}

# the port behind a net, through buffers and inverters, and the number of inversions
proc source_port {net} {
  set inversions 0
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [list [[lindex [$net getBTerms] 0] getName] $inversions]
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
      return [list "" $inversions]
    }
    if {[string match INV* [[$driver getMaster] getName]]} {
      incr inversions
    }
    set net [[$driver findITerm A] getNet]
  }
  return [list "" $inversions]
}

# scan chains, traced from scan_in to scan_out
set on_chain {}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [$block findNet "scan_in\[$chain\]"]
  set count 0
  set domain core
  set last {}
  while {1} {
    set next {}
    set nets [list $net]
    while {[llength $nets]} {
      set nets [lassign $nets here]
      foreach iterm [$here getITerms] {
        set pin [[$iterm getMTerm] getName]
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {($pin eq "SI" && [string match SDF* $master]) || ($pin eq "D" && $master eq $lockup_cell) \
            || ($pin eq "A" && [string match scan_out_gate_* [$load getName]])} {
          lappend next $iterm
        } elseif {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} $master]} {
          foreach out [$load getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend nets [$out getNet]
            }
          }
        }
      }
    }
    if {[llength $next] > 1} {
      miss chains "chain $chain forks after net [$net getName]"
    }
    set next [lindex $next 0]
    if {$next eq ""} {
      miss chains "chain $chain ends at net [$net getName] without reaching scan_out"
      break
    }
    set inst [$next getInst]
    if {[string match scan_out_gate_* [$inst getName]]} {
      set out [[$inst findITerm Y] getNet]
      while {[$out getName] ne "scan_out\[$chain\]" && [llength [$out getITerms]] == 2} {
        set load [lindex [lmap iterm [$out getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}] 0]
        if {![regexp {^(BUF|HB)} [[$load getMaster] getName]]} {
          break
        }
        set out [[$load findITerm Y] getNet]
      }
      if {[$out getName] ne "scan_out\[$chain\]"} {
        miss chains "chain $chain leaves by [$out getName]"
      }
      lassign [source_port [[$inst findITerm B] getNet]] port inversions
      if {$port ne "scan_en" || $inversions % 2} {
        miss chains "scan_out\[$chain\] is not gated by scan_en"
      }
      break
    }
    if {[[$inst getMaster] getName] eq $lockup_cell} {
      set domain lockup
      set net [[$inst findITerm Q] getNet]
      continue
    }
    set clock_domain [clock_domain [[$inst findITerm CLK] getNet]]
    if {$clock_domain ne $domain && $domain ne "lockup"} {
      miss chains "chain $chain crosses from $domain to $clock_domain at [$inst getName] without a lockup latch"
    }
    set domain $clock_domain
    if {[string match $scan_exclude [$inst getName]]} {
      miss chains "chain $chain holds [$inst getName] of the clock unit"
    }
    dict incr on_chain [$inst getName]
    incr count
    set last $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {$last ne "" && [string first $scan_first_stage [$last getName]] >= 0} {
    miss chains "chain $chain ends on the synchronizer stage [$last getName]"
  }
  lappend lengths $count
}
set flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr flops
    if {![dict exists $on_chain [$inst getName]]} {
      miss chains "scan flop [$inst getName] is on no chain"
    } elseif {[dict get $on_chain [$inst getName]] > 1} {
      miss chains "scan flop [$inst getName] is on two chains"
    }
  } elseif {[regexp {^DFF[HL]QN} [[$inst getMaster] getName]] && ![string match $scan_exclude [$inst getName]] \
      && ![string match spare_* [$inst getName]]} {
    miss chains "[$inst getName] is still a plain flop"
  }
}
puts "check_plan: $scan_chains chains of [join $lengths {, }] flops, $flops scan flops"
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 0.1 * [tcl::mathfunc::max {*}$lengths]} {
  miss chains "chain lengths differ by over a tenth"
}

# spare groups: complete, fixed, kept from repair, inputs on their own group's tie, outputs open
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
    dict lappend groups $group $inst
  }
}
set group_size 1
foreach entry $spare_cells {
  incr group_size [lindex $entry 2]
}
set recorded [odb::dbIntProperty_find $block spare_groups]
if {$recorded eq "NULL"} {
  miss spares "the spare stage recorded no group count"
} elseif {[dict size $groups] != [$recorded getValue]} {
  miss spares "[dict size $groups] spare groups, the spare stage placed [$recorded getValue]"
}
set centres {}
set spare_count 0
dict for {group cells} $groups {
  set tie [$block findInst spare_${group}_tielo]
  if {$tie eq "NULL" || [[$tie getMaster] getName] ne $spare_tie} {
    miss spares "spare group $group has no $spare_tie"
    continue
  }
  set tie_net [[$tie findITerm L] getNet]
  if {[llength $cells] != $group_size} {
    miss spares "spare group $group has [llength $cells] cells, not $group_size"
  }
  set x1 1e30
  set x2 -1e30
  foreach inst $cells {
    incr spare_count
    set name [$inst getName]
    set box [$inst getBBox]
    set x1 [expr {min($x1, [$box xMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      miss spares "$name is [$inst getPlacementStatus], not fixed"
    }
    if {![$inst isDoNotTouch]} {
      miss spares "$name is open to repair"
    }
    if {$inst eq $tie} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      if {[$mterm getIoType] eq "INPUT" && [$iterm getNet] ne $tie_net} {
        miss tie "$name/[$mterm getName] is not tied to its group's tie cell"
      }
      if {[$mterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
        miss tie "$name/[$mterm getName] drives [[$iterm getNet] getName]"
      }
    }
  }
  foreach iterm [$tie_net getITerms] {
    if {![string match spare_${group}_* [[$iterm getInst] getName]]} {
      miss tie "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] hangs on spare group $group's tie"
    }
  }
  lappend centres [list [expr {($x1 + $x2) / 2}] $y]
}

# largest distance from a row to the nearest group, sampled every 2 um
set farthest 0.0
set sample [expr {round(2.0 * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $sample} {
    set nearest 1e30
    foreach centre $centres {
      lassign $centre gx gy
      set nearest [expr {min($nearest, hypot($x - $gx, $y - $gy))}]
    }
    set farthest [expr {max($farthest, $nearest)}]
  }
}
if {[um $farthest] > $spare_reach} {
  miss spares [format "a row point lies %.1f um from the nearest spare group, over %.1f um" [um $farthest] $spare_reach]
}

# groups per 1,000 um2 over the control logic and over the encoders' datapath
proc group_rate {regions} {
  global centres
  set count 0
  set area 0.0
  foreach region $regions {
    lassign $region name x1 y1 x2 y2
    set area [expr {$area + ($x2 - $x1) * ($y2 - $y1)}]
    foreach centre $centres {
      lassign $centre gx gy
      if {[um $gx] >= $x1 && [um $gx] <= $x2 && [um $gy] >= $y1 && [um $gy] <= $y2} {
        incr count
      }
    }
  }
  expr {1000 * $count / $area}
}
set control_rate [group_rate $spare_dense_regions]
set datapath_rate [group_rate [list $spare_datapath_region]]
if {$control_rate <= $datapath_rate} {
  miss spares [format "%.2f groups per 1,000 um2 over the control logic, not above the %.2f over the encoders" $control_rate $datapath_rate]
}
puts [format "check_plan: %d spare groups, %d spare cells, farthest row point %.1f um, %.2f groups per 1,000 um2 over the control logic, %.2f over the encoders" \
  [dict size $groups] $spare_count [um $farthest] $control_rate $datapath_rate]

if {$misses} {
  puts "check_plan: FAIL, $misses misses ([join [lmap kind [lsort [array names seen]] {format "%s %d" $kind $seen($kind)}] {, }])"
  exit 1
}
puts "check_plan: PASS"
