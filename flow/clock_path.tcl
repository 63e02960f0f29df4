# Stages of the latest clk_core path in full mode at the slow corner with late derates, against the rows of
# the clock plan: block pin to the buffer after the mux, root gate, trunk and branches to the register-level
# gate, and that gate with its flop's pin.
set corner SS
source flow/load_corner.tcl
set database $build/final.odb
set parasitics $build/final/$design.spef
if {[info exists ::env(CLOCK_DB)]} {
  set database $::env(CLOCK_DB)
  set parasitics $::env(CLOCK_SPEF)
}
read_db $database
read_spef $parasitics
set ::clock_tree_built 1
read_sdc constraints/cwb_full.sdc
set_propagated_clock [all_clocks]
set gate_latches [get_cells -quiet u_clk.u_mux.*.u_latch]
if {[llength $gate_latches]} {
  set_disable_timing $gate_latches
}

# latest clk_core sink, measured as the clock check measures it
set clock_report_mode full
source flow/clock_report.tcl
set latest {}
foreach name [dict get $trees clk_core] {
  if {[lindex [split $name /] 0] in $clock_report_skip} {
    continue
  }
  set arrival [get_property [get_pins $name] arrival_max_rise]
  if {![llength $latest] || $arrival > [lindex $latest 0]} {
    set latest [list $arrival $name]
  }
}
lassign $latest sink_arrival sink

# clock pins from the sink back to the port
set block [ord::get_db_block]
proc reaches_port {iterm port depth} {
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth > 16} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach driver [$net getITerms] {
    set master [[$driver getInst] getMaster]
    if {![$driver isOutputSignal] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
      continue
    }
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] ni {ENA SE} && [reaches_port $input $port [expr {$depth + 1}]]} {
        return 1
      }
    }
  }
  return 0
}
set chain {}
set iterm [$block findITerm $sink]
while {1} {
  set net [$iterm getNet]
  if {[llength [$net getBTerms]]} {
    break
  }
  set driver {}
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      set driver $candidate
    }
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  lappend chain [list $name $master "$name/[[$driver getMTerm] getName]"]

  # the clock input of the driver that leads back to the clk_full pin
  set next {}
  foreach input [$inst getITerms] {
    if {![$input isInputSignal] || [[$input getMTerm] getName] in {ENA SE}} {
      continue
    }
    if {[reaches_port $input clk_full 0]} {
      set next [list 0 $input]
      break
    }
  }
  if {![llength $next]} {
    puts "clock_path: FAIL no clock input on $name"
    exit 1
  }
  set iterm [lindex $next 1]
}
set chain [lreverse $chain]

# points of the rows
set mux_buffer_at {}
set root_gate_at {}
set previous 0.0
puts [format "clock_path: full clk_core at SS to %s, %.1f ps" $sink $sink_arrival]
set inverted 0
set arrivals {}
foreach point $chain {
  lassign $point name master pin
  if {[regexp {^(INV|NAND|NOR|AOI|OAI)} $master]} {
    set inverted [expr {!$inverted}]
  }
  set arrival [get_property [get_pins $pin] [expr {$inverted ? "arrival_max_fall" : "arrival_max_rise"}]]
  lappend arrivals $arrival
  puts [format "clock_path: %-48s %-22s %8.1f %8.1f" $name $master $arrival [expr {$arrival - $previous}]]
  set previous $arrival
  if {$name eq $clock_core_root} {
    set mux_buffer_at $arrival
  } elseif {[string match u_clk.u_gate_* $name]} {
    set root_gate_at $arrival
  }
}

# the last level ahead of the flop is its register-level gate or the buffer that balances an ungated register
set register_gate_at [lindex $arrivals end-1]
if {$mux_buffer_at eq "" || $root_gate_at eq ""} {
  puts "clock_path: FAIL the path passes no buffer after the mux or no root gate"
  exit 1
}
puts [format "FIGURE clock_stage_pin_to_mux_buffer_ps %.1f" $mux_buffer_at]
puts [format "FIGURE clock_stage_root_gate_ps %.1f" [expr {$root_gate_at - $mux_buffer_at}]]
puts [format "FIGURE clock_stage_trunk_ps %.1f" [expr {$register_gate_at - $root_gate_at}]]
puts [format "FIGURE clock_stage_register_gate_ps %.1f" [expr {$sink_arrival - $register_gate_at}]]
puts [format "FIGURE clock_stage_total_ps %.1f" $sink_arrival]
