source flow/load.tcl
read_db $build/global.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

source flow/clock_domain.tcl

proc output_net {inst} {
  set pin [$inst findITerm QN]
  if {[$pin getNet] eq "NULL"} {
    $pin connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
  }
  return [$pin getNet]
}

# scan flops by domain; a synchronizer's first stage travels with its second stage
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
array set follower {}
array set is_follower {}
foreach inst $flops {
  set name [$inst getName]
  if {[string first $scan_first_stage $name] >= 0} {
    set partner [$block findInst [string map [list $scan_first_stage $scan_second_stage] $name]]
    if {$partner ne "NULL"} {
      set follower($name) $partner
      set is_follower([$partner getName]) 1
    }
  }
}

set units(core) {}
set units(ctl) {}
foreach inst $flops {
  if {[info exists is_follower([$inst getName])]} {
    continue
  }
  set unit [list $inst]
  if {[info exists follower([$inst getName])]} {
    lappend unit $follower([$inst getName])
  }
  set domain [clock_domain [[$inst findITerm CLK] getNet]]
  if {$domain eq "unknown"} {
    error "scan_stitch: no clock root found for [$inst getName]"
  }
  lassign [$inst getLocation] x y
  lappend units($domain) [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $unit]
}
set core_count 0
foreach unit $units(core) {
  incr core_count [llength [lindex $unit 2]]
}
set ctl_count 0
foreach unit $units(ctl) {
  incr ctl_count [llength [lindex $unit 2]]
}
puts "scan_stitch: $core_count clk_core flops, $ctl_count clk_ctl flops"

# order within a strip: up its west half and down its east half, in bands of alternating direction
proc snake {units} {
  global scan_band
  if {[llength $units] == 0} {
    return {}
  }
  set by_x [lsort -real -index 0 $units]
  set half [expr {[llength $by_x] / 2}]
  set order {}
  foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {1 -1} {
    set keyed {}
    foreach unit $part {
      lassign $unit x y
      set band [expr {int(floor($y / $scan_band))}]
      set along [expr {$band % 2 ? -$x : $x}]
      lappend keyed [list [expr {$direction * $band}] [expr {$direction * $along}] $unit]
    }
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
      lappend order [lindex $item 2]
    }
  }
  return $order
}

# strips of clk_core flops from west to east; the clk_ctl flops close the chain whose strip holds
# their centre, behind a lockup latch
set total [expr {$core_count + $ctl_count}]
set length [expr {int(ceil($total / double($scan_chains)))}]
set ctl_x 0.0
foreach unit $units(ctl) {
  set ctl_x [expr {$ctl_x + [lindex $unit 0]}]
}
set ctl_x [expr {$ctl_count ? $ctl_x / [llength $units(ctl)] : 0}]
set core_sorted [lsort -real -index 0 $units(core)]
set before 0
foreach unit $core_sorted {
  if {[lindex $unit 0] < $ctl_x} {
    incr before [llength [lindex $unit 2]]
  }
}
set ctl_chain [expr {min($scan_chains - 1, $before / $length)}]

set chains {}
set rest $core_sorted
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set room [expr {$chain == $ctl_chain ? max(0, $length - $ctl_count) : $length}]
  if {$chain == $scan_chains - 1} {
    set room 1000000000
  }
  set strip {}
  set taken 0
  while {[llength $rest] && $taken < $room} {
    set unit [lindex $rest 0]
    set rest [lrange $rest 1 end]
    lappend strip $unit
    incr taken [llength [lindex $unit 2]]
  }
  lappend chains [snake $strip]
}

# stitch
set scan_enable [$block findNet scan_en]
set lockups 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set sequence {}
  foreach unit [lindex $chains $chain] {
    lappend sequence {*}[lindex $unit 2]
  }
  set ctl_sequence {}
  if {$chain == $ctl_chain} {
    foreach unit [snake $units(ctl)] {
      lappend ctl_sequence {*}[lindex $unit 2]
    }
  }
  set previous [$block findNet "scan_in\[$chain\]"]
  set last {}
  foreach inst $sequence {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
    set last $inst
  }
  if {[llength $ctl_sequence]} {
    set latch [odb::dbInst_create $block [$db findMaster $lockup_cell] "scan_lockup_$chain"]
    lassign [$last getLocation] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    [$latch findITerm D] connect $previous
    [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
    set previous [odb::dbNet_create $block "scan_lockup_${chain}_q"]
    [$latch findITerm Q] connect $previous
    incr lockups
    foreach inst $ctl_sequence {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst]
      set last $inst
    }
  }

  # scan_out is gated by scan_en, so it stays low outside shift
  set port_net [$block findNet "scan_out\[$chain\]"]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set old [$iterm getInst]
      odb::dbInst_destroy $old
    }
  }
  set gate [odb::dbInst_create $block [$db findMaster $scan_out_gate] "scan_out_gate_$chain"]
  lassign [$last getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm Y] connect $gated

  # the port buffer is placed here, since the port buffering step passes over outputs that are
  # constant in the functional mode
  set buffer [odb::dbInst_create $block [$db findMaster $scan_out_buffer] "scan_out_buffer_$chain"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $port_net
  $gate setDoNotTouch 1
  $buffer setDoNotTouch 1
  puts "scan_stitch: chain $chain, [expr {[llength $sequence] + [llength $ctl_sequence]}] flops"
}
puts "scan_stitch: $lockups lockup latches"

# constant nets left without a reader lose their tie cells, the spare groups' aside
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
    }
  }
}
global_connect

write_db $build/stitch.odb
