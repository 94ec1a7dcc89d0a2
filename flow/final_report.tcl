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
