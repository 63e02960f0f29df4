source flow/load.tcl
read_db $build/repair.odb
read_sdc constraints/cwb_full.sdc
source $platform/setRC.tcl
# estimates that follow the extraction rules, where the router can take them
if {[info exists ::env(ESTIMATE_HOOK)]} {
  source $::env(ESTIMATE_HOOK)
}
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# trial tree from the clock root on the centre line, SLVT cells only
set cts_options {}
if {[info exists ::env(CTS_HOOK)]} {
  source $::env(CTS_HOOK)
}
create_ndr -name $trunk_rule -width {M6:M7 *2} -spacing {M6:M7 *2}
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $cts_max_skew -apply_ndr none {*}$cts_options
set_propagated_clock [all_clocks]

# pin trees as inverter pairs
set block [ord::get_db_block]
foreach port $pin_tree_ports {
  set root [$block findInst clkbuf_0_$port]
  if {$root eq "NULL" || [llength [[$block findNet $port] getITerms]] != 1} {
    error "cts: $port does not drive a single root buffer"
  }
  set leaves {}
  foreach iterm [[[$root findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set leaf [$iterm getInst]
      if {![string match clkbuf_leaf_*_$port [$leaf getName]] || ![string match BUF* [[$leaf getMaster] getName]]} {
        error "cts: the $port tree reaches [$leaf getName] after one level"
      }
      lappend leaves $leaf
    }
  }
  $root swapMaster [[ord::get_db] findMaster $pin_tree_root_inverter]
  foreach leaf $leaves {
    $leaf swapMaster [[ord::get_db] findMaster $pin_tree_leaf_inverter]
  }
  puts "cts: $port tree of [$root getName] and [llength $leaves] leaves made an inverter pair"
}

# buffers on clock pins left without a tree
foreach port $clock_ports {
  set loads [[$block findNet $port] getITerms]
  if {[llength $loads] == 1 && [string match clkbuf_* [[[lindex $loads 0] getInst] getName]]} {
    continue
  }
  set kept {}
  foreach iterm $loads {
    if {[[$iterm getInst] isDoNotTouch]} {
      lappend kept [$iterm getInst]
      [$iterm getInst] setDoNotTouch 0
    }
  }
  set buffer [insert_buffer -buffer_cell $clock_pin_buffer -net $port -buffer_name clkbuf_0_$port -net_name clknet_0_$port]
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
  [[[$block findInst [get_name $buffer]] findITerm Y] getNet] setSigType CLOCK
  puts "cts: $port drove [llength $loads] pins and now has [get_name $buffer]"
}

# The divider takes its clock from the mux output, ahead of the balanced tree, so that clk_ctl starts
# early enough for its insertion limit. Hold at the divider's own input is left to repair.
set block [ord::get_db_block]
set root_net [[[$block findInst $clock_core_root] findITerm Y] getNet]
set divider_clock [[$block findInst $clock_divider_flop] findITerm CLK]
set leaf_net [$divider_clock getNet]
[$block findInst $clock_divider_flop] setDoNotTouch 0
$divider_clock disconnect
$divider_clock connect $root_net
[$block findInst $clock_divider_flop] setDoNotTouch 1
if {[llength [$leaf_net getITerms]] == 1} {
  set buffer [[$leaf_net getFirstOutput] getInst]
  puts "cts: divider moved to [$root_net getName], [$buffer getName] left with no load"
} else {
  puts "cts: divider moved to [$root_net getName]"
}

# trunks, the clock nets that reach no register or macro, get the wide rule and the upper layers
set trunks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ([$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]]))} {
      set leaf 1
      break
    }
  }
  if {!$leaf} {
    assign_ndr -ndr $trunk_rule -net [$net getName]
    incr trunks
  }
}
puts "cts: $trunks trunk nets on the wide rule"

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# port budgets now count from the mean arrival at the registers
set ::clock_tree_built 1
read_sdc constraints/cwb_full.sdc
set_propagated_clock [all_clocks]

source flow/clock_report.tcl
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -group_path_count 3 -format end

write_db $build/cts.odb
