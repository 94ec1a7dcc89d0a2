# End of an ECO stage whose nets were routed with the others held: the
# spliced DEF, checked, timed and saved as the stage's database

source flow/common.tcl

set stage $::env(ECO_STAGE)
read_def $build/$stage.spliced.def
# A DEF holds no global connections, which fill needs later.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set ::clock_tree_built 1
read_level_sdc
use_extraction_rules $platform/rcx_patterns.rules
set_level_layers_and_cells

check_placement -verbose
check_antennas
check_routed_wiring
time_on_extracted_wires $platform/rcx_patterns.rules

set report $build/$stage.slack.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_check_types -max_slew -max_capacitance -violators >> $report
report_design_area >> $report
if {[file exists $build/$stage.added]} {
  set file [open $build/$stage.added]
  set out [open $report a]
  puts $out "cells added by repair [string trim [read $file]]"
  close $out
  close $file
}

save_stage $stage
