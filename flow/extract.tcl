# Parasitics of the routed level for the views, the final report and the checks

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_64x64.lef
if {[info exists ::env(ENGINE_LEF)]} {
  read_lef $::env(ENGINE_LEF)
}
read_def $build/final.def

# Via resistance
# The technology LEF gives the cut layers none. The kit's RC settings give
# each cut's resistance in kilohms, and sign-off extracts with those values.
set settings [open $platform/setRC.tcl]
foreach line [split [read $settings] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    puts "extract: $layer [expr {$kilohms * 1000.0}] ohm"
  }
}
close $settings

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
