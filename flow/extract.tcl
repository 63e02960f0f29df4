source flow/settings.tcl

# Parasitics of a routed checkpoint, extracted by OpenROAD from its DEF as sign-off extracts them. ASAP7 has
# one set of extraction rules, so one SPEF serves every corner. The DEF and the ASAP7 LEF carry no via
# resistance, so the platform's values are set on the cut layers first.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor $vt_flavors {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(EXTRACT_DEF)

set rc_file [open $platform/setRC.tcl]
foreach line [split [read $rc_file] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $rc_file
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
