# ECO stage: repair on the routed database, timed on its extracted wires,
# once for each mode

source flow/common.tcl

set mode $::env(MODE)
read_db $build/$::env(ECO_FROM).odb
set ::clock_tree_built 1
read_level_sdc
set block [ord::get_db_block]

set_level_layers_and_cells

# Sign-off read hold on the port paths up to 8 ps tighter than this
# extraction does, so hold gets a margin of 10 ps here, as in the earlier
# stages. Slew was mended before routing.
repair_on_routed_wires 10 5 $platform/rcx_patterns.rules
check_routed_wiring
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

report_worst_slack -max -digits 1 > $build/eco_$mode.slack.rpt
report_tns -digits 1 >> $build/eco_$mode.slack.rpt
report_worst_slack -min -digits 1 >> $build/eco_$mode.slack.rpt
report_tns -min -digits 1 >> $build/eco_$mode.slack.rpt
report_check_types -max_slew -max_capacitance -violators >> $build/eco_$mode.slack.rpt
report_design_area >> $build/eco_$mode.slack.rpt
report_checks -path_delay min -group_path_count 5 -format full -digits 1 > $build/eco_$mode.paths.rpt

save_stage eco_$mode
