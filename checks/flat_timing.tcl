# Flat timing of the top with every engine copy linked in, one mode and corner a session

set mode $::env(MODE)
set corner $::env(CORNER)
set report $::env(REPORT)
set spef $::env(FLAT_SPEF)

# Cells and macros at this corner
source checks/cell_libraries.tcl

# Netlists: the engine module first, so that the top links it instead of a view
read_verilog $::env(ENGINE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design rve_top

# Parasitics: one file in which each net that crosses an engine's edge is a
# single network, from the driver inside an engine to the loads at the top
if {$spef ne ""} {
  read_spef $spef
  set ::clock_tree_built 1
} else {
  puts "flat_timing: no parasitics, ideal clocks (development run on a placed netlist)"
  set ::clock_tree_built 0
}

# The extra SDC is read last; the tests use it to tighten a clock.
read_sdc constraints/rve_top.$mode.sdc
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
  read_sdc $::env(EXTRA_SDC)
}

# Worst paths
# Port budgets count from the mean clock arrival of the level's own
# registers, which a flat session would take over the engines' registers as
# well. Port paths are judged at each level, so only paths between registers
# and macros are judged here, and the worst of all paths is reported beside.
proc worst_internal {delay} {
  set worst 1e30
  foreach path [find_timing_paths -from [all_registers] -to [all_registers] -path_delay $delay \
                  -sort_by_slack -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

set setup [worst_internal max]
set hold [worst_internal min]
set all_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set all_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set out [open $report w]
puts $out "mode $mode"
puts $out "corner $corner"
puts $out [format "setup_slack_ns %.4f" [expr {$setup / 1e3}]]
puts $out [format "hold_slack_ns %.4f" [expr {$hold / 1e3}]]
puts $out [format "port_setup_slack_ns %.4f" [expr {$all_setup / 1e3}]]
puts $out [format "port_hold_slack_ns %.4f" [expr {$all_hold / 1e3}]]
close $out
report_checks -from [all_registers] -to [all_registers] -path_delay max -group_path_count 10 -sort_by_slack \
  -format full_clock_expanded -digits 1 > $report.setup
report_checks -from [all_registers] -to [all_registers] -path_delay min -group_path_count 10 -sort_by_slack \
  -format full_clock_expanded -digits 1 > $report.hold
report_checks -path_delay min_max -group_path_count 5 -sort_by_slack -digits 1 > $report.ports
report_check_types -max_slew -max_capacitance -violators > $report.electrical
puts [format "flat %s %s: setup %.1f ps, hold %.1f ps between registers; %.1f and %.1f ps on all paths" \
  $mode $corner $setup $hold $all_setup $all_hold]
