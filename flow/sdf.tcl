# one corner a session
set corner $::env(SDF_CORNER)
source flow/load_corner.tcl
read_db $build/final.odb

# routed wires as sign-off extracts them
read_spef $build/final/$design.spef

# The port drivers of the constraints stay, unlike in the timing views, so that the clock ports get
# the slew of their driver.
set ::clock_tree_built 1
read_sdc constraints/cwb_full.sdc
set_propagated_clock [all_clocks]

set sdf_dir $build/sdf
file mkdir $sdf_dir
report_parasitic_annotation

set sdf_options {}
if {[info exists ::env(SDF_HOOK)]} {
  source $::env(SDF_HOOK)
}
write_sdf -divider / -digits 3 {*}$sdf_options $sdf_dir/${design}_$corner.sdf
