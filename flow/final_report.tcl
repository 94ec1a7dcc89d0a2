# Timing of the final database on the parasitics of flow/extract.tcl

source flow/common.tcl

read_db $build/final.odb
set ::clock_tree_built 1
read_level_sdc
read_spef $build/final.spef

report_worst_slack -max -digits 1 > $build/final.slack.rpt
report_tns -digits 1 >> $build/final.slack.rpt
report_worst_slack -min -digits 1 >> $build/final.slack.rpt
report_tns -min -digits 1 >> $build/final.slack.rpt
report_clock_skew -digits 1 >> $build/final.slack.rpt
report_design_area >> $build/final.slack.rpt
report_checks -path_delay max -group_path_count 5 -format full -digits 1 > $build/final.paths.rpt
report_checks -path_delay min -group_path_count 5 -format full -digits 1 >> $build/final.paths.rpt

# Pins over the library's slew and load limits, which sign-off's electrical
# check reads
set slew_pins [sta::max_slew_violation_count]
set load_pins [sta::max_capacitance_violation_count]
set report [open $build/final.slack.rpt a]
puts $report "pins over the slew limit $slew_pins"
puts $report "pins over the capacitance limit $load_pins"
close $report
report_check_types -max_slew -max_capacitance -violators > $build/final.limits.rpt

if {$level eq "rve_top"} {
  source flow/south_nets.tcl
  report_south_nets $build/south_nets.final.txt detailed_route 320.0
}
