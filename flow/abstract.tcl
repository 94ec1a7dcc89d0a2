# Partition views for the top: abstract LEF and a timing model of one corner

set ::skip_port_drivers 1
source flow/common.tcl

read_db $build/$::env(ABSTRACT_SOURCE).odb
read_level_sdc
estimate_parasitics -placement

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
write_timing_model -library_name ${level}_$corner $build/${level}_$corner.lib
