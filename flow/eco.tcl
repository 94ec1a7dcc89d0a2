# ECO stage: repair on the routed database, timed on its extracted wires,
# once for each mode

source flow/common.tcl

set mode $::env(MODE)
read_db $build/$::env(ECO_FROM).odb
set ::clock_tree_built 1
read_level_sdc
set block [ord::get_db_block]

set_level_layers_and_cells

# The engines' timing views are taken as they are, with no derate of their
# own: hold into the top through the release's FF view read 94.7 ps against
# 93.3 ps on flat timing with one joined extraction (record view_boundary).
# The 50 ps that an earlier flat check showed was that check dropping the
# wire of every net across an engine's edge.

# Sign-off read hold on the port paths up to 8 ps tighter than this
# extraction does, so hold gets a margin of 10 ps here, as in the earlier
# stages.
# Repair sees the router's crosstalk estimate, so that paths slowed or sped
# up by switching neighbours are mended with the rest.
# At the top the slow edges are mended here, on the routed wires: on the
# global routes the same step tipped the bank channels into overflow or
# moved the top's setup by over 100 ps (record slow_edges).
if {$level eq "rve_top" && $mode eq "func"} {
  source flow/edges.tcl
  time_on_extracted_wires $platform/rcx_patterns.rules
  sharpen_routed_slow_edges eco
}

# Slew and load limits on the routed wires, as sign-off reads them
if {$mode eq "func"} {
  repair_limits_on_routed_wires $platform/rcx_patterns.rules
}

time_with_crosstalk_terms
repair_on_routed_wires 10 5 $platform/rcx_patterns.rules

# The timing repair rebuffers some of the trees that the slow-edge step
# mended. Guarded pins that it leaves over the crosstalk estimate's own
# threshold, with the coupling terms on, are mended once more. These are
# few, and a far load's slow edge is its wire's, so their buffer goes
# halfway from 40 um on.
if {$level eq "rve_top" && $mode eq "func"} {
  set edge_limits {SS 108.3 FF 71.3}
  set edge_halfway 40.0
  sharpen_routed_slow_edges eco_late
}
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
