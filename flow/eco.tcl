# ECO stage: repair on the routed database, timed on its extracted wires,
# once for each mode

source flow/common.tcl

set mode $::env(MODE)
read_db $build/$::env(ECO_FROM).odb
set ::clock_tree_built 1
read_level_sdc
set block [ord::get_db_block]

set_level_layers_and_cells

# The engines' timing views give their outputs later and slower than flat
# timing does: at FF the verdict register reached the collector 53 ps later
# through the view (a 155 ps arc against 132 ps, and a slow output slew),
# which hid a hold miss of 0.9 ps that only flat timing showed. The top's
# repair therefore takes the engines' arcs 40% early, for hold alone.
if {$level eq "rve_top"} {
  set_timing_derate -early -data -cell_delay 0.6 [get_cells u_engine*]
}

# Sign-off read hold on the port paths up to 8 ps tighter than this
# extraction does, so hold gets a margin of 10 ps here, as in the earlier
# stages. Slew was mended before routing.
# Repair sees the router's crosstalk estimate, so that paths slowed or sped
# up by switching neighbours are mended with the rest.
time_with_crosstalk_terms
repair_on_routed_wires 10 5 $platform/rcx_patterns.rules
time_without_crosstalk_terms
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
