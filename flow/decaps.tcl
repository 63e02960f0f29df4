source flow/load.tcl
read_db $build/post_cts.odb

# Decaps go into the free sites next to the clock tree's buffers and gates first, then into the
# encoders' datapath, and are fixed, so that the routing repair and the hold ECO place around them.
# The final stage fills what is left with plain fill.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

proc um {value} {
  global dbu
  expr {$value / double($dbu)}
}

# free gaps of each row, by its lower edge; rows cut at the macros have several segments
set row_height 0
set row_orient [dict create]
set row_start [dict create]
set segments [dict create]
set occupied [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_height [expr {[$box yMax] - [$box yMin]}]
  set site [[$row getSite] getWidth]
  dict set row_orient [$box yMin] [$row getOrient]
  dict set row_start [$box yMin] [$box xMin]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
  dict set occupied [$box yMin] {}
}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[dict exists $occupied [$box yMin]]} {
      dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
}
set gaps [dict create]
dict for {y taken} $occupied {
  set taken [lsort -integer -index 0 $taken]
  set free {}
  foreach segment [lsort -integer -index 0 [dict get $segments $y]] {
    lassign $segment start end
    foreach piece $taken {
      lassign $piece x1 x2
      if {$x2 <= $start || $x1 >= $end} {
        continue
      }
      if {$x1 > $start} {
        lappend free [list $start $x1]
      }
      set start [expr {max($start, $x2)}]
    }
    if {$start < $end} {
      lappend free [list $start $end]
    }
  }
  dict set gaps $y $free
}

# decap masters, widest first
set decap_masters {}
foreach name $decap_cells {
  lappend decap_masters [$db findMaster $name]
}
set decap_masters [lsort -decreasing -command {apply {{a b} {expr {[$a getWidth] - [$b getWidth]}}}} $decap_masters]
set narrowest [[lindex $decap_masters end] getWidth]

# Packs decaps into the part of a gap that lies within [lo, hi], from the end nearest to x, leaving
# keep dbu of the gap free on the far side, and takes what it used out of the row's gaps.
set placed [dict create]
set count 0
proc pack {y lo hi x kind {keep 0}} {
  global gaps decap_masters narrowest block row_orient row_start site placed count
  set origin [dict get $row_start $y]
  set remaining {}
  foreach gap [dict get $gaps $y] {
    lassign $gap g1 g2
    set a [expr {$origin + $site * int(ceil((max($g1, $lo) - $origin) / double($site)))}]
    set b [expr {$origin + $site * int(floor((min($g2, $hi) - $origin) / double($site)))}]
    if {$b - $a - $keep < $narrowest} {
      lappend remaining $gap
      continue
    }
    set from_left [expr {abs($a - $x) <= abs($b - $x)}]
    if {$from_left} {
      set b [expr {$b - $keep}]
    } else {
      set a [expr {$a + $keep}]
    }
    set left $a
    set right $b
    foreach master $decap_masters {
      set width [$master getWidth]
      while {$right - $left >= $width} {
        set inst [odb::dbInst_create $block $master decap_${kind}_$count]
        incr count
        dict incr placed "$kind [$master getName]"
        $inst setOrient [dict get $row_orient $y]
        if {$from_left} {
          $inst setLocation $left $y
          set left [expr {$left + $width}]
        } else {
          set right [expr {$right - $width}]
          $inst setLocation $right $y
        }
        $inst setPlacementStatus FIRM
      }
    }
    set used [expr {$from_left ? [list $a $left] : [list $right $b]}]
    lassign $used used_lo used_hi
    if {$g1 < $used_lo} {
      lappend remaining [list $g1 $used_lo]
    }
    if {$used_hi < $g2} {
      lappend remaining [list $used_hi $g2]
    }
  }
  dict set gaps $y [lsort -integer -index 0 $remaining]
}

# clock tree: buffers and inverters the tree builder named, the clock unit's cells and every gate
set reach [expr {round($decap_clock_reach * $dbu)}]
set clock_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set clock [expr {[string match clkbuf* $name] || [string match ICG* $master]}]
  foreach pattern $clock_fixed_cells {
    if {[string match $pattern $name]} {
      set clock 1
    }
  }
  if {!$clock || ![$inst isPlaced]} {
    continue
  }
  incr clock_cells
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach y [list [$box yMin] [expr {[$box yMin] - $row_height}] [expr {[$box yMin] + $row_height}]] {
    if {[dict exists $gaps $y]} {
      pack $y [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}] $x clock
    }
  }
}

# Encoders' datapath: tiles where the LDPC and BCH encoders hold most of the registers. Decaps go within
# decap_datapath_reach of the cells at either end of a gap, so that open whitespace at the edge of the
# datapath keeps plain fill, and each gap keeps room for two hold buffers for the ECO.
set tile [expr {round($decap_tile * $dbu)}]
set registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && [$inst isPlaced]} {
    set box [$inst getBBox]
    set key [list [expr {[$box xMin] / $tile}] [expr {[$box yMin] / $tile}]]
    set encoder [expr {[string match u_ldpc.* [$inst getName]] || [string match u_bch.* [$inst getName]]}]
    dict lappend registers $key $encoder
  }
}
set datapath_tiles 0
set keep [expr {2 * [[$db findMaster $eco_hold_buffer] getWidth]}]
set datapath_reach [expr {round($decap_datapath_reach * $dbu)}]
dict for {key flags} $registers {
  set encoder [tcl::mathop::+ {*}$flags]
  if {$encoder < $decap_tile_registers || 2 * $encoder < [llength $flags]} {
    continue
  }
  incr datapath_tiles
  lassign $key i j
  set x1 [expr {$i * $tile}]
  set x2 [expr {($i + 1) * $tile}]
  foreach y [dict keys $gaps] {
    if {$y < $j * $tile || $y >= ($j + 1) * $tile} {
      continue
    }
    foreach gap [dict get $gaps $y] {
      lassign $gap g1 g2
      if {$g2 <= $x1 || $g1 >= $x2} {
        continue
      }
      if {$g2 - $g1 <= 2 * $datapath_reach + $keep} {
        pack $y [expr {max($g1, $x1)}] [expr {min($g2, $x2)}] $g1 datapath $keep
      } else {
        pack $y [expr {max($g1, $x1)}] [expr {min($g1 + $datapath_reach, $x2)}] $g1 datapath
        pack $y [expr {max($g2 - $datapath_reach, $x1)}] [expr {min($g2, $x2)}] $g2 datapath
      }
    }
  }
}

global_connect

set area 0.0
dict for {key number} [lsort -stride 2 $placed] {
  lassign $key kind master
  set size [$db findMaster $master]
  set area [expr {$area + $number * [um [$size getWidth]] * [um [$size getHeight]]}]
  puts "decaps: $kind $master $number"
}
puts [format "decaps: %d cells, %.1f um2, next to %d clock cells and in %d datapath tiles" \
  $count $area $clock_cells $datapath_tiles]
check_placement -verbose

write_db $build/decaps.odb
