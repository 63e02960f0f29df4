# Rise and fall delay of each stage of a clock leg, from its pin to the mux output, at one corner on
# sign-off's extraction. The low phase at the mux output is shorter than half the period by the sum of
# the stages' differences, so each row gives its share.
set corner $::env(STAGE_CORNER)
set stage_db $::env(STAGE_DB)
set stage_spef $::env(STAGE_SPEF)
set leg_port [expr {[info exists ::env(STAGE_PORT)] ? $::env(STAGE_PORT) : "clk_full"}]
set leg_period [expr {[info exists ::env(STAGE_PERIOD)] ? $::env(STAGE_PERIOD) : 976.5625}]
source flow/load_corner.tcl
read_db $stage_db
read_spef $stage_spef

# The leg's clock alone, at the port transition of the constraints and without derates, so that the
# arrivals are the delays that the SDF carries.
create_clock -name leg -period $leg_period [get_ports $leg_port]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports $leg_port]
set_case_analysis 0 [get_ports {test_mode scan_en}]
set_propagated_clock [all_clocks]

# pins from the port to the join's output, found by tracing back from the join through its drivers
set block [ord::get_db_block]
set join [$block findInst u_clk.u_mux.u_join]
proc trace_back {iterm port depth} {
  if {$depth > 8} {
    return {}
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return [list "port $port" "pin [$iterm getInst] [[$iterm getMTerm] getName]"]
    }
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set inst [$driver getInst]
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [[$input getMTerm] getName] in {ENA SE}} {
        continue
      }
      set path [trace_back $input $port [expr {$depth + 1}]]
      if {[llength $path]} {
        return [concat $path [list "pin $inst [[$driver getMTerm] getName]" "pin [$iterm getInst] [[$iterm getMTerm] getName]"]]
      }
    }
  }
  return {}
}
set path {}
foreach input [$join getITerms] {
  if {[$input isInputSignal]} {
    set path [trace_back $input $leg_port 0]
    if {[llength $path]} {
      lappend path "pin $join [[[$join findITerm Y] getMTerm] getName]"
      break
    }
  }
}
if {![llength $path]} {
  puts "clock_stages: FAIL no path from $leg_port to the join"
  exit 1
}

# sta pin of each point, and whether a rising clock edge reaches it falling
proc inverting {master} {
  return [regexp {^(INV|NAND|NOR|AOI|OAI)} $master]
}
set points {}
set inverted 0
set last_inst ""
foreach point $path {
  if {[lindex $point 0] eq "port"} {
    lappend points [list [get_ports $leg_port] $leg_port port 0]
    continue
  }
  set inst [lindex $point 1]
  set name "[$inst getName]/[lindex $point 2]"
  set master [[$inst getMaster] getName]
  if {$inst eq $last_inst && [inverting $master]} {
    set inverted [expr {!$inverted}]
  }
  set last_inst $inst
  lappend points [list [get_pins $name] $name $master $inverted]
}

# arrival and transition of each clock edge at each point
# Late delays at SS and early ones at FF, as the gate-level simulation takes them from the SDF.
set delay_kind [expr {$corner eq "FF" ? "min" : "max"}]
proc edge_figures {pin inverted edge period} {
  set rise_at_pin [expr {($edge eq "rise") != $inverted}]
  set direction [expr {$rise_at_pin ? "rise" : "fall"}]
  set arrival [get_property $pin arrival_${::delay_kind}_$direction]
  set slew [get_property $pin slew_${::delay_kind}_$direction]
  if {$edge eq "fall"} {
    set arrival [expr {$arrival - $period / 2.0}]
  }
  return [list $arrival $slew $direction]
}

puts [format "clock_stages: %s leg at %s (%s delays), port driven by BUFx4_ASAP7_75t_R; ^ and v are the rising and falling clock edge, r and f the transition at the point" $leg_port $corner $delay_kind]
puts [format "%-44s %-22s %9s %9s %9s %9s %9s" point cell "slew ^" "slew v" "delay ^" "delay v" "v - ^"]
set previous {}
set total 0.0
foreach point $points {
  lassign $point pin name master inverted
  lassign [edge_figures $pin $inverted rise $leg_period] rise_arrival rise_slew rise_dir
  lassign [edge_figures $pin $inverted fall $leg_period] fall_arrival fall_slew fall_dir
  if {[llength $previous]} {
    lassign $previous previous_rise previous_fall
    set rise_delay [expr {$rise_arrival - $previous_rise}]
    set fall_delay [expr {$fall_arrival - $previous_fall}]
    set difference [expr {$fall_delay - $rise_delay}]
    set total [expr {$total + $difference}]
    puts [format "%-44s %-22s %7.2f%s %7.2f%s %9.2f %9.2f %9.2f" $name $master \
      $rise_slew [string index $rise_dir 0] $fall_slew [string index $fall_dir 0] $rise_delay $fall_delay $difference]
  } else {
    puts [format "%-44s %-22s %7.2f%s %7.2f%s" $name $master \
      $rise_slew [string index $rise_dir 0] $fall_slew [string index $fall_dir 0]]
  }
  set previous [list $rise_arrival $fall_arrival]
}
set low_phase [expr {$leg_period / 2.0 - $total}]
set high_phase [expr {$leg_period / 2.0 + $total}]
puts [format "FIGURE leg_delay_rise_ps %.2f" [lindex $previous 0]]
puts [format "FIGURE leg_fall_minus_rise_ps %.2f" $total]
puts [format "FIGURE mux_pulse_ps %.2f" [expr {min($low_phase, $high_phase)}]]
