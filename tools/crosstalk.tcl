# Crosstalk estimate of a routed level in one mode, with laypnr's own terms
# (set_signoff_aim, set_signoff_parts) and its noise warnings. Writes
# OUT/MODE.*.rpt; tools/crosstalk_summary.py reads them with this log.

source flow/common.tcl

set mode $::env(MODE)
set out $::env(CROSSTALK_DIR)
file mkdir $out
read_db $build/final.odb
set ::clock_tree_built 1
read_level_sdc

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -exact -for_timing

# Terms off
# Plain timing on the same extraction, the baseline of each figure.
proc write_slack {name} {
  set report $::out/$::mode.$name.slack.rpt
  close [open $report w]
  foreach {delay corner} {max SS min FF min SS max FF} {
    set file [open $report a]
    puts $file "check $delay $corner"
    close $file
    report_checks -path_delay $delay -corner $corner -group_path_count 1 -format slack_only -digits 1 >> $report
  }
}
write_slack plain

# Terms on
# The aim's fitted terms (share, stacks, early factor) are sign-off
# predictions that have nothing to do with neighbours, so they stay off and
# only the coupling terms remain.
set_signoff_aim
set_signoff_parts -fitted_terms 0 -crosstalk_terms 1
write_slack crosstalk

report_checks -path_delay max -corner SS -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {capacitance slew fanout} -digits 1 > $out/$mode.setup.rpt
report_checks -path_delay min -corner FF -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {capacitance slew fanout} -digits 1 > $out/$mode.hold.rpt
report_check_types -max_delay -violators -corner SS -digits 1 > $out/$mode.setup_ends.rpt
report_check_types -min_delay -violators -corner FF -digits 1 > $out/$mode.hold_ends.rpt
report_check_types -max_delay -violators -corner FF -digits 1 >> $out/$mode.setup_ends.rpt
report_check_types -min_delay -violators -corner SS -digits 1 >> $out/$mode.hold_ends.rpt

# Noise warnings
# The router's repair tells these for the layout as it stands before it
# repairs anything. With no repair asked for, its round changes nothing, and
# the trial is taken back in any case.
set_signoff_aim -off
puts "crosstalk: noise warnings follow"
begin_trial
repair_routed_timing -rounds 1 -skip_design -skip_hold \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules -exact]
end_trial -undo
puts "crosstalk: end of noise warnings"
