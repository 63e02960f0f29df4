source flow/settings.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor $vt_flavors {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
# a checkpoint of the flow (FLOW_STAGE) or another routed DEF (PICTURE_DEF)
if {[info exists ::env(PICTURE_DEF)]} {
  read_def $::env(PICTURE_DEF)
} else {
  read_def $build/$::env(FLOW_STAGE).def
}

# cells, macros, blockages and pins, without wires or the grid, with the decaps and the spare groups
# highlighted
set resolution 0.2
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}
if {[info exists ::env(PICTURE)]} {
  set image $::env(PICTURE)
} else {
  set image $build/$::env(FLOW_STAGE).png
}
gui::show [subst -nocommands {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Layers/M4" visible true
  gui::set_display_controls "Layers/M5" visible true
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  select -type Inst -name decap_* -highlight 2
  select -type Inst -name spare_* -highlight 0
  save_image -resolution $resolution $image
}] false
