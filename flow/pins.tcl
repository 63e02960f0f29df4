# Pins are placed one by one on tracks, in the order of settings.tcl: west and east edges from the south
# end up, the south edge from the west end, every bus from bit 0. Sourced by the floorplan after the macros.

# ports of the netlist by bus, bits in ascending order
proc port_buses {} {
  set buses [dict create]
  foreach port [get_ports *] {
    set name [get_name $port]
    set bit 0
    if {![regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
      set base $name
    }
    dict lappend buses $base [list $bit $name]
  }
  dict map {base bits} $buses {
    lmap pair [lsort -integer -index 0 $bits] {lindex $pair 1}
  }
}

# the ports of a list of groups, with the coordinate of each along its edge
proc pin_row {buses groups start pitch gap} {
  set row {}
  set position $start
  foreach group $groups {
    foreach base $group {
      if {![dict exists $buses $base]} {
        error "pins: no port or bus $base in the netlist"
      }
      foreach name [dict get $buses $base] {
        lappend row $name $position
        set position [expr {$position + $pitch}]
      }
    }
    set position [expr {$position - $pitch + $gap}]
  }
  return $row
}

proc row_length {buses groups pitch gap} {
  set pins 0
  foreach group $groups {
    foreach base $group {
      incr pins [llength [dict get $buses $base]]
    }
  }
  expr {($pins - [llength $groups]) * $pitch + ([llength $groups] - 1) * $gap}
}

proc on_track {value offset pitch} {
  expr {$offset + $pitch * round(($value - $offset) / $pitch)}
}

set buses [port_buses]
set placed {}

# West: ingress between the bank rows, where the logic band meets the edge.
set south_rows 0.0
set north_rows $die_height
foreach inst [concat $banks $links] {
  set box [$inst getBBox]
  if {[$box yMin] < $die_height * $dbu / 2} {
    set south_rows [expr {max($south_rows, [$box yMax] / double($dbu) + $macro_halo)}]
  } else {
    set north_rows [expr {min($north_rows, [$box yMin] / double($dbu) - $macro_halo)}]
  }
}
set length [row_length $buses [list $pin_order_west] $pin_pitch_west 0]
if {$length > $north_rows - $south_rows - 2 * $pin_pitch_west} {
  error "pins: the west row needs $length um, the band between the bank rows is [expr {$north_rows - $south_rows}] um"
}
set start [on_track [expr {($south_rows + $north_rows - $length) / 2}] $m4_track_offset $m4_track_pitch]
foreach {name y} [pin_row $buses [list $pin_order_west] $start $pin_pitch_west 0] {
  place_pin -pin_name $name -layer $pin_hor_layer -location [list [expr {$pin_length / 2}] $y] -pin_size [list $pin_length $pin_width]
  lappend placed $name
}

# East: NCP records below the codeword stream, centred on the core
set length [row_length $buses $pin_order_east $pin_pitch_east $pin_group_gap]
set middle [expr {$core_margin_y + $core_height / 2}]
set start [on_track [expr {$middle - $length / 2}] $m4_track_offset $m4_track_pitch]
foreach {name y} [pin_row $buses $pin_order_east $start $pin_pitch_east $pin_group_gap] {
  place_pin -pin_name $name -layer $pin_hor_layer -location [list [expr {$die_width - $pin_length / 2}] $y] -pin_size [list $pin_length $pin_width]
  lappend placed $name
}

# South: the clock inputs centred on the middle with their own spacing and clk_ctl_out east of them, scan
# and mode pins west of them, the control port east
set centre [on_track [expr {$die_width / 2}] $m5_track_offset $m5_track_pitch]
set start [expr {$centre - $clock_pin_pitch * ([llength $clock_ports] - 1) / 2.0}]
set rows [pin_row $buses [list $pin_order_clock] $start $clock_pin_pitch 0]

set length [row_length $buses $pin_order_south_west $pin_pitch_south $pin_group_gap]
set start [on_track [expr {$centre - $clock_pin_clearance - $length}] $m5_track_offset $m5_track_pitch]
set bank_end 0.0
foreach inst $banks {
  set box [$inst getBBox]
  if {[$box yMin] < $die_height * $dbu / 2} {
    set bank_end [expr {max($bank_end, [$box xMax] / double($dbu) + $macro_halo)}]
  }
}
if {$start < $bank_end} {
  error "pins: the scan and mode pins start at $start um, beside the south banks that end at $bank_end um"
}
lappend rows {*}[pin_row $buses $pin_order_south_west $start $pin_pitch_south $pin_group_gap]

set start [on_track [expr {$centre + $clock_pin_clearance}] $m5_track_offset $m5_track_pitch]
set length [row_length $buses $pin_order_south_east $pin_pitch_south $pin_group_gap]
if {$start + $length > $die_width - $pin_pitch_south} {
  error "pins: the control port needs $length um from $start um, past the east end of the south edge"
}
lappend rows {*}[pin_row $buses $pin_order_south_east $start $pin_pitch_south $pin_group_gap]

foreach {name x} $rows {
  place_pin -pin_name $name -layer $pin_ver_layer -location [list $x [expr {$pin_length / 2}]] -pin_size [list $pin_width $pin_length]
  lappend placed $name
}

# every port has its place in the order
set missing {}
dict for {base names} $buses {
  foreach name $names {
    if {$name ni $placed} {
      lappend missing $name
    }
  }
}
if {[llength $missing]} {
  error "pins: no place in the pin order for [join $missing {, }]"
}
puts "pins: [llength $placed] pins placed in order"
