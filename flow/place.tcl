# Placement stage: timing-driven global placement, scan stitching, repair
# and legalisation

source flow/common.tcl
source flow/settings.tcl
source flow/scan.tcl

read_db $build/floorplan.odb
read_level_sdc
set block [ord::get_db_block]

set_level_layers_and_cells

global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Scan chains
if {$level eq "rve_engine"} {
  scan_stitch [list clk [list scan_in\[0\] scan_out\[0\] scan_in\[1\] scan_out\[1\] \
    scan_in\[2\] scan_out\[2\] scan_in\[3\] scan_out\[3\]]]
} else {
  scan_stitch [list \
    clk [list scan_in\[16\] scan_out\[16\] scan_in\[17\] scan_out\[17\] scan_in\[18\] scan_out\[18\]] \
    hclk [list scan_in\[19\] scan_out\[19\]]]
}

# Port buffers
# Every switching port gets a buffer of its own, so that its flip-flop or
# gate never sees the outside load directly. Later repairs would remove some
# of them for speed, so they are kept out of reach.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
foreach inst [$block getInsts] {
  if {[regexp {^(input|output)[0-9]+$} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

source flow/stage_checks.tcl

report_worst_slack -max -digits 1 > $build/place.slack.rpt
report_tns -digits 1 >> $build/place.slack.rpt
report_worst_slack -min -digits 1 >> $build/place.slack.rpt
report_checks -path_delay max -group_path_count 5 -format full -digits 1 > $build/place.paths.rpt
report_design_area >> $build/place.slack.rpt

save_stage place
