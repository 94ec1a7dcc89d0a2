# Partition views from the routed database: abstract LEF and a timing model
# of one corner, on the extracted wires

set ::skip_port_drivers 1
source flow/common.tcl

read_db $build/final.odb
set ::clock_tree_built 1
read_level_sdc
read_spef $build/final.spef

# Each input of a gate is timed on its own, as in sign-off and flat timing.
time_inputs_separately

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
write_timing_model -library_name ${level}_$corner $build/${level}_$corner.lib
