source flow/load.tcl

read_verilog $build/synth/$design.v
link_design $design
read_sdc constraints/cwb_full.sdc
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# area of the netlist, with every flop that scan will swap counted at its twin's size
set cell_area 0.0
set macro_area 0.0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFF[HL]QNx[123]_} [$master getName]] && ![string match $scan_exclude [$inst getName]]} {
    incr scan_flops
  }
}
set scan_area [expr {$scan_flops * $scan_growth_per_flop}]
set core_area [expr {($cell_area + $scan_area + $macro_area) / $start_utilization}]
puts [format "floorplan: cells %.1f um2, scan growth %d flops %.1f um2, macros %.1f um2, core %.1f um2" \
  $cell_area $scan_flops $scan_area $macro_area $core_area]

# Outline, derived unless fixed in the settings. The core's lower edge lies on both the row grid and
# the M4 track grid (2.16 um is 8 rows and 45 tracks), and its row count is 4 modulo 8, so that the
# memories' M4 pins fall on tracks both in the south row and, mirrored, along the north edge.
if {$core_width eq "" || $core_height eq ""} {
  set core_width [expr {$site_width * round(sqrt($core_area * $aspect_ratio) / $site_width)}]
  set rows [expr {8 * round(($core_area / $core_width / $row_height - 4) / 8) + 4}]
  set core_height [expr {$row_height * $rows}]
}
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# macros, placed by the lower left corner of their outline after orientation
proc place_macro_at {inst orient x y} {
  set dbu [[ord::get_db_block] getDefUnits]
  $inst setOrient $orient
  $inst setLocation 0 0
  set box [$inst getBBox]
  $inst setLocation [expr {round($x * $dbu) - [$box xMin]}] [expr {round($y * $dbu) - [$box yMin]}]
  $inst setPlacementStatus FIRM
}

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      set index 0
      regexp {(\d+)\D*$} [$inst getName] -> index
      lappend found [list $index $inst]
    }
  }
  return [lmap pair [lsort -integer -index 0 $found] {lindex $pair 1}]
}

set banks [macros_of fakeram_256x64]
set links [macros_of fakeram7_256x32]
set ranges [macros_of fakeram_256x128]
if {[llength $banks] != 8 || [llength $links] != 1 || [llength $ranges] != 2} {
  error "floorplan: expected 8 banks, 1 link RAM and 2 range tables, found [llength $banks], [llength $links], [llength $ranges]"
}

set bank_width 16.72
set bank_height 42.0
set range_height 84.0
set x0 $core_margin_x
set y0 $core_margin_y
set x_top [expr {$core_margin_x + $core_width}]
set y_top [expr {$core_margin_y + $core_height}]
proc on_sites {x} {
  global site_width core_margin_x
  expr {$core_margin_x + $site_width * ceil(($x - $core_margin_x) / $site_width - 1e-6)}
}

# Data banks: the north row faces its pins down and across the pin channels, the south row up.
# Memories set back to back stay 0.108 um apart, because their M4 obstructions count as wide metal.
set column_x [list $x0]
foreach gap [list $pin_channel $macro_gap $pin_channel] {
  lappend column_x [on_sites [expr {[lindex $column_x end] + $bank_width + $gap}]]
}
set north_orient {R180 MX R180 MX}
set south_orient {MY R0 MY R0}
foreach k {0 1 2 3} {
  place_macro_at [lindex $banks $k] [lindex $north_orient $k] [lindex $column_x $k] [expr {$y_top - $bank_height}]
  place_macro_at [lindex $banks [expr {$k + 4}]] [lindex $south_orient $k] [lindex $column_x $k] $y0
}

# link RAM closes the north row, pins toward the queue manager band
set link_x [on_sites [expr {[lindex $column_x 3] + $bank_width + $macro_gap}]]
place_macro_at [lindex $links 0] R180 $link_x [expr {$y_top - $bank_height}]

# Range tables face each other across the vertical centre line, or start one pin channel past the link
# RAM where the north row reaches that far, as long as the centre line still runs below them.
set centre_x [on_sites [expr {$die_width / 2}]]
set range_left [on_sites [expr {max($centre_x - $pin_channel / 2 - $bank_width, $link_x + 8.36 + $pin_channel)}]]
set range_right [on_sites [expr {$range_left + $bank_width + $pin_channel}]]
if {$centre_x > $range_right + $bank_width} {
  error "floorplan: the range tables end at [expr {$range_right + $bank_width}], west of the centre line at $centre_x"
}
place_macro_at [lindex $ranges 0] R180 $range_left [expr {$y_top - $range_height}]
place_macro_at [lindex $ranges 1] MX $range_right [expr {$y_top - $range_height}]

# halos are hard, pin channels soft, so only buffers go between facing pins
proc blockage {x1 y1 x2 y2 soft} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set b [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  if {$soft} {
    $b setSoft
  }
}

foreach inst [concat $banks $links $ranges] {
  set box [$inst getBBox]
  set_dont_touch [$inst getName]
  blockage [expr {[$box xMin] / double($dbu) - $macro_halo}] [expr {[$box yMin] / double($dbu) - $macro_halo}] \
    [expr {[$box xMax] / double($dbu) + $macro_halo}] [expr {[$box yMax] / double($dbu) + $macro_halo}] 0
}

foreach {left right} [list 0 1 2 3] {
  set x1 [expr {[lindex $column_x $left] + $bank_width}]
  set x2 [lindex $column_x $right]
  blockage $x1 [expr {$y_top - $bank_height}] $x2 $y_top 1
  blockage $x1 $y0 $x2 [expr {$y0 + $bank_height}] 1
}
blockage [expr {$range_left + $bank_width}] [expr {$y_top - $range_height}] $range_right $y_top 1

source flow/pins.tcl

write_db $build/floorplan.odb
