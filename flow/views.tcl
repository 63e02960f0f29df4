source flow/settings.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor $vt_flavors {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}

# the routed block whose views are written, this build unless VIEW_BUILD names another
if {[info exists ::env(VIEW_BUILD)]} {
  set build $::env(VIEW_BUILD)
}
set views $build/views
file mkdir $views
set step $::env(VIEW_STEP)

# abstract and netlist
if {$step eq "layout"} {
  read_db $build/final.odb
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_verilog $views/$design.v
  exit
}

# one mode and one corner a session, so that each timing view carries only its own delays
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
foreach vt {LVT RVT SLVT} {
  foreach group $lib_groups {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]] 0]
  }
}
foreach macro $macro_masters {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $build/final.odb

# The parasitics go in ahead of the constraints, because the port budgets take their reference register
# from the extracted clock tree.
read_spef $build/final/$design.spef

# The ports' driving cells are the integrator's and name the slow library, so the constraints are read
# with set_driving_cell passed over and each view is written with ideal drive. A driver left on a clock
# port would also be counted into every arc of the timing model.
rename set_driving_cell constraint_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/${design}_$mode.sdc
set_propagated_clock [all_clocks]
rename set_driving_cell {}
rename constraint_driving_cell set_driving_cell

# timing model of a functional mode, and the constraints of every mode from the typical corner
if {$mode ni {shift capture}} {
  write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $views/${design}_${mode}_$corner.lib
}
if {$corner eq "TT"} {
  write_sdc $views/${design}_$mode.sdc
}
