# one corner a session
set corner $::env(SDF_CORNER)
source flow/load_corner.tcl
set sdf_db [expr {[info exists ::env(SDF_DB)] ? $::env(SDF_DB) : "$build/final.odb"}]
set sdf_spef [expr {[info exists ::env(SDF_SPEF)] ? $::env(SDF_SPEF) : "$build/final/$design.spef"}]
set sdf_dir [expr {[info exists ::env(SDF_DIR)] ? $::env(SDF_DIR) : "$build/sdf"}]
read_db $sdf_db

# routed wires as sign-off extracts them
read_spef $sdf_spef

# The port drivers of the constraints stay, unlike in the timing views, so that the clock ports get
# the slew of their driver.
set ::clock_tree_built 1
read_sdc constraints/cwb_full.sdc
set_propagated_clock [all_clocks]

file mkdir $sdf_dir
report_parasitic_annotation

set sdf_options {}
if {[info exists ::env(SDF_HOOK)]} {
  source $::env(SDF_HOOK)
}
# Delays to 0.01 ps, since the shortest pulse at the mux output is judged to a fraction of a picosecond.
write_sdf -divider / -digits 5 {*}$sdf_options $sdf_dir/${design}_$corner.sdf
