set platform $::env(FLOW_HOME)/platforms/asap7
set def_file $::env(POWER_DEF)
set vcd_files [list load $::env(POWER_VCD_LOAD) idle $::env(POWER_VCD_IDLE)]
set scope $::env(POWER_SCOPE)
set macros {fakeram_256x64 fakeram7_256x32 fakeram_256x128}

# cells and layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# typical corner
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*]] 0]
  }
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_def $def_file

# full mode clocks
create_clock -name clk_full -period 976.5625 [get_ports clk_full]
create_clock -name clk_red -period 1627.604 [get_ports clk_red]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_propagated_clock [all_clocks]

# parasitics of the routed wires, extracted again only for a newer layout
set spef $::env(POWER_SPEF)
if {![file exists $spef] || [file mtime $spef] < [file mtime $def_file]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
}
read_spef $spef

# decaps have no Liberty view, so their leakage is added from the estimate by count
set decaps [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DECAP* $master]} {
    dict incr decaps $master
  }
}
dict for {master count} $decaps {
  puts "DECAP $master $count"
}

# each window, and the spare cells' share of it
foreach {window vcd} $vcd_files {
  read_vcd -scope $scope $vcd
  puts "WINDOW $window"
  report_activity_annotation
  report_power -digits 6
  puts "SPARES $window"
  report_power -instances [get_cells spare_*] -digits 9
  puts "END SPARES"
}
