# Clock insertion from the block pin and skew among the sinks of each tree, at the slow corner with
# late derates. The sinks are found by tracing the clock nets from the tree roots, so that shift mode,
# where clk_scan drives both trees, is measured like the functional modes. The divider flop is clocked
# at the mux output, ahead of the balanced tree, so it is left out of the clk_core figures.
if {![info exists clock_report_mode]} {
  set clock_report_mode full
}
set clock_report_skip [list $clock_divider_flop]
puts "clock_report: $clock_report_mode mode, left out of clk_core: $clock_report_skip"

# the clock that each tree carries in each mode
set tree_clocks [dict create \
  full {clk_core clk_core clk_ctl clk_ctl} \
  reduced {clk_core clk_core clk_ctl clk_ctl} \
  shift {clk_core clk_scan clk_ctl clk_scan} \
  capture {clk_core clk_scan clk_ctl clk_scan}]

# limits of the clock plan, which a run may tighten to see the check fail
set clock_limits [dict create clk_core {insertion 350 skew 80} clk_ctl {insertion 420}]
if {[info exists ::env(CLOCK_LIMITS)]} {
  set clock_limits $::env(CLOCK_LIMITS)
}
set clock_misses 0

# register and macro clock pins below a root, through buffers, inverters, gates and muxes
proc tree_sinks {root stops} {
  set block [ord::get_db_block]
  set sinks {}
  set queue [list [[$block findInst $root] findITerm Y]]
  set seen [dict create]
  while {[llength $queue]} {
    set net [[lindex $queue 0] getNet]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$inst getName] in $stops} {
        continue
      }
      if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend queue $output
        }
      }
    }
  }
  return $sinks
}

# Latest arrival of the clock's own rising edge at a pin, over the session's scenes. With several modes
# loaded, the latest arrival at a sink can be another mode's clock, or in capture the scan gate latch's
# output carried down the tree as data, so the paths are read one by one.
proc clock_arrival {pin clock} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[string first " $clock ^ (clock" [$path tag]] >= 0} {
      set arrival [sta::time_sta_ui [$path arrival]]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
  }
  $paths finish
  return $latest
}

set trees [dict create \
  clk_core [tree_sinks $clock_core_root [list $clock_ctl_root]] \
  clk_ctl [tree_sinks $clock_ctl_root {}]]

dict for {tree clock} [dict get $tree_clocks $clock_report_mode] {
  set latencies {}
  set skipped 0
  foreach name [dict get $trees $tree] {
    if {[lindex [split $name /] 0] in $clock_report_skip} {
      incr skipped
      continue
    }
    set arrival [clock_arrival [get_pins $name] $clock]
    if {$arrival eq ""} {
      continue
    }
    lappend latencies [list $arrival $name]
  }
  set untimed [expr {[llength [dict get $trees $tree]] - $skipped - [llength $latencies]}]
  if {![llength $latencies] || $untimed} {
    puts "clock_report: MISS $tree has $untimed sinks that $clock does not reach"
    incr clock_misses
    if {![llength $latencies]} {
      continue
    }
  }
  set sorted [lsort -real -index 0 $latencies]
  lassign [lindex $sorted 0] first first_pin
  lassign [lindex $sorted end] last last_pin
  puts [format "clock_report: %s %s from %s, %d sinks, insertion %.1f ps (%s), earliest %.1f ps (%s), skew %.1f ps, %d left out" \
    $clock_report_mode $tree $clock [llength $sorted] $last $last_pin $first $first_pin [expr {$last - $first}] $skipped]
  set measured [dict create insertion $last skew [expr {$last - $first}]]
  dict for {figure limit} [dict get $clock_limits $tree] {
    set value [dict get $measured $figure]
    puts [format "FIGURE %s_%s_%s_ps %.1f" $clock_report_mode $tree $figure $value]
    if {$value > $limit} {
      puts [format "clock_report: MISS %s %s %s %.1f ps over %s ps" $clock_report_mode $tree $figure $value $limit]
      incr clock_misses
    }
  }
}
