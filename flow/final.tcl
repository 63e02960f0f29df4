source flow/load.tcl
set final_dir [expr {[info exists ::env(FINAL_DIR)] ? $::env(FINAL_DIR) : $build}]
read_db [expr {[info exists ::env(FINAL_FROM)] ? $::env(FINAL_FROM) : "$build/eco.odb"}]

# fill, then the hand-off views
filler_placement $fill_cells
global_connect
check_placement -verbose

file mkdir $final_dir/final
write_db $final_dir/final.odb
write_def $final_dir/final/$design.def
write_verilog $final_dir/final/$design.v
