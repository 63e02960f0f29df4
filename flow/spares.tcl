source flow/load.tcl
read_db $build/scan.odb

# Spare groups stand on a grid over the rows, with a grid of half the pitch over the control port, the
# queue manager and the packer. A grid point that lands on a macro, a halo or a pin channel moves to the
# nearest free run of sites, and groups are added where a part of the rows is still out of reach.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

proc um {value} {
  global dbu
  expr {$value / double($dbu)}
}
proc dbu {value} {
  global dbu
  expr {round($value * $dbu)}
}

# group width in sites, tie cell first
set site [dbu $site_width]
set group_width [[$db findMaster $spare_tie] getWidth]
foreach entry $spare_cells {
  lassign $entry kind master count
  set group_width [expr {$group_width + $count * [[$db findMaster $master] getWidth]}]
}

# keep-outs: macros, their halos and every blockage, soft pin channels too
set keep_out {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# cells placed so far, by row: taps, the clock root, then the groups as they are placed
set taken [dict create]
proc take {y x1 x2} {
  global taken
  dict lappend taken $y [list $x1 $x2]
}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    take [$box yMin] [$box xMin] [$box xMax]
  }
}

# free runs of a row: the row less the keep-outs and the cells placed so far
proc row_runs {row} {
  global keep_out taken
  set box [$row getBBox]
  set cuts {}
  if {[dict exists $taken [$box yMin]]} {
    foreach cut [dict get $taken [$box yMin]] {
      lassign $cut x1 x2
      if {$x1 < [$box xMax] && [$box xMin] < $x2} {
        lappend cuts $cut
      }
    }
  }
  foreach area $keep_out {
    lassign $area x1 y1 x2 y2
    if {$y1 < [$box yMax] && [$box yMin] < $y2 && $x1 < [$box xMax] && [$box xMin] < $x2} {
      lappend cuts [list $x1 $x2]
    }
  }
  set runs {}
  set start [$box xMin]
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut x1 x2
    if {$x1 > $start} {
      lappend runs [list $start [expr {min($x1, [$box xMax])}]]
    }
    set start [expr {max($start, $x2)}]
  }
  if {$start < [$box xMax]} {
    lappend runs [list $start [$box xMax]]
  }
  return $runs
}

# the free place for a group nearest to a point, on the site grid: row, x
proc nearest_place {x y} {
  global block group_width site
  set best {}
  set best_distance 1e30
  foreach row [$block getRows] {
    set box [$row getBBox]
    set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$dy >= $best_distance} {
      continue
    }
    foreach run [row_runs $row] {
      lassign $run x1 x2
      set left [expr {[$box xMin] + $site * int(ceil(($x1 - [$box xMin]) / double($site)))}]
      set right [expr {$x2 - $group_width}]
      if {$right < $left} {
        continue
      }
      set want [expr {[$box xMin] + $site * round(($x - $group_width / 2 - [$box xMin]) / double($site))}]
      set at [expr {min(max($want, $left), [$box xMin] + $site * int(floor(($right - [$box xMin]) / double($site))))}]
      if {$at < $left} {
        continue
      }
      set dx [expr {abs($at + $group_width / 2 - $x)}]
      set distance [expr {hypot($dx, $dy)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $row $at]
      }
    }
  }
  return $best
}

# one group: tie cell, then the spares, abutted in one row, fixed and kept from every later change
set groups {}
proc place_group {x y reason} {
  global block db groups spare_cells spare_tie
  set place [nearest_place $x $y]
  if {$place eq ""} {
    error "spares: no free place for a group near [um $x] [um $y]"
  }
  lassign $place row at
  set index [format %02d [llength $groups]]
  set orient [$row getOrient]
  set y0 [[$row getBBox] yMin]

  set tie [odb::dbInst_create $block [$db findMaster $spare_tie] spare_${index}_tielo]
  set tie_net [odb::dbNet_create $block spare_${index}_tie]
  [$tie findITerm L] connect $tie_net
  set cells [list $tie]
  foreach entry $spare_cells {
    lassign $entry kind master count
    for {set n 1} {$n <= $count} {incr n} {
      set inst [odb::dbInst_create $block [$db findMaster $master] spare_${index}_${kind}_$n]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
          $iterm connect $tie_net
        }
      }
      lappend cells $inst
    }
  }
  set x $at
  foreach inst $cells {
    $inst setOrient $orient
    $inst setLocation $x $y0
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
  $tie_net setDoNotTouch 1
  take $y0 $at $x
  set centre_x [expr {$at + ($x - $at) / 2}]
  set centre_y [expr {$y0 + [[$row getSite] getHeight] / 2}]
  lappend groups [list $index $centre_x $centre_y $reason]
  puts [format "spares: group %s at %.3f %.3f (%s)" $index [um $at] [um $y0] $reason]
}

# base grid over the whole core
lassign $spare_pitch pitch_x pitch_y
set columns [expr {int(ceil([um [expr {[$core xMax] - [$core xMin]}]] / $pitch_x))}]
set lines [expr {int(ceil([um [expr {[$core yMax] - [$core yMin]}]] / $pitch_y))}]
set step_x [expr {([$core xMax] - [$core xMin]) / double($columns)}]
set step_y [expr {([$core yMax] - [$core yMin]) / double($lines)}]
proc inside_keep_out {x y} {
  global keep_out
  foreach area $keep_out {
    lassign $area x1 y1 x2 y2
    if {$x1 <= $x && $x <= $x2 && $y1 <= $y && $y <= $y2} {
      return 1
    }
  }
  return 0
}
for {set j 0} {$j < $lines} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set x [expr {[$core xMin] + ($i + 0.5) * $step_x}]
    set y [expr {[$core yMin] + ($j + 0.5) * $step_y}]
    if {![inside_keep_out $x $y]} {
      place_group $x $y grid
    }
  }
}

# grid at half the pitch over the control logic, which most often needs a fix
foreach region $spare_dense_regions {
  lassign $region name x1 y1 x2 y2
  for {set j 0} {$j <= 2 * $lines} {incr j} {
    for {set i 0} {$i <= 2 * $columns} {incr i} {
      if {$i % 2 == 1 && $j % 2 == 1} {
        continue
      }
      set x [expr {[$core xMin] + $i * $step_x / 2}]
      set y [expr {[$core yMin] + $j * $step_y / 2}]
      if {$x >= [dbu $x1] && $x <= [dbu $x2] && $y >= [dbu $y1] && $y <= [dbu $y2] && ![inside_keep_out $x $y]} {
        place_group $x $y $name
      }
    }
  }
}

# reach: every point of every row within spare_reach of a group's centre, sampled every 2 um
proc farthest_point {} {
  global block groups keep_out
  set worst 0.0
  set where {}
  set sample [dbu 2.0]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $sample} {
      set nearest 1e30
      foreach group $groups {
        lassign $group index gx gy
        set nearest [expr {min($nearest, hypot($x - $gx, $y - $gy))}]
      }
      if {$nearest > $worst} {
        set worst $nearest
        set where [list $x $y]
      }
    }
  }
  return [list $worst {*}$where]
}
while 1 {
  lassign [farthest_point] worst x y
  if {[um $worst] <= $spare_reach} {
    break
  }
  place_group $x $y reach
}

global_connect

set spare_area 0.0
set spare_count 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr spare_count
  }
}
odb::dbIntProperty_create $block spare_groups [llength $groups]
odb::dbDoubleProperty_create $block spare_area $spare_area
puts [format "spares: %d groups, %d cells, %.2f um2, farthest row point %.2f um from a group" \
  [llength $groups] $spare_count $spare_area [um $worst]]

write_db $build/spares.odb
