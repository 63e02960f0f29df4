# Worst setup and hold paths into the registers that the metal-only fix feeds, in one mode at one corner,
# read as flow/timing_report.tcl reads the routed block.
lassign [split $::env(REPORT_SCENE) _] mode corner
source flow/load_corner.tcl
read_db $build/final.odb
read_spef $build/final/$design.spef
set ::clock_tree_built 1
read_sdc constraints/cwb_$mode.sdc
set_propagated_clock [all_clocks]
set_disable_inferred_clock_gating [get_cells u_clk.u_divider.u_bypass]

# the fix's flops, and the pins that it moves: a register's pin as an endpoint, a gate's pin as a point
# that the path passes
set table [open $::env(FIX_TABLE)]
set endpoints {}
while {[gets $table line] >= 0} {
  lassign [split $line ,] gate instance pin net
  if {($pin eq "D" && [string match spare_* $instance]) || $gate eq "move"} {
    lappend endpoints [get_pins $instance/$pin]
  }
}
close $table

foreach endpoint $endpoints {
  set register [regexp {^(SDF|DFF|ASYNC)} [get_property [get_cells -of_objects $endpoint] ref_name]]
  set point [expr {$register ? "-to" : "-through"}]
  foreach delay {max min} {
    set path [lindex [find_timing_paths $point $endpoint -path_delay $delay -group_path_count 1] 0]
    if {$path eq ""} {
      puts [format "fix_paths: %s %s %s %s unconstrained" $mode $corner $delay [get_full_name $endpoint]]
      continue
    }
    puts [format "fix_paths: %s %s %s %s slack %.1f ps from %s" $mode $corner \
      [expr {$delay eq "max" ? "setup" : "hold"}] [get_full_name $endpoint] [get_property $path slack] \
      [get_full_name [get_property $path startpoint]]]
  }
}
report_checks -to [lindex $endpoints 0] -path_delay max -fields {fanout cap slew} -digits 1
