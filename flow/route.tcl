# Routing stage: global route, repair on its wires, detailed route

source flow/common.tcl
source flow/settings.tcl

read_db $build/cts.odb
set ::clock_tree_built 1
read_level_sdc
set block [ord::get_db_block]

set_level_layers_and_cells
set_wire_rc -clock -layer M5

proc report_stage {name} {
  report_worst_slack -max -digits 1 > $::build/$name.slack.rpt
  report_tns -digits 1 >> $::build/$name.slack.rpt
  report_worst_slack -min -digits 1 >> $::build/$name.slack.rpt
  report_tns -min -digits 1 >> $::build/$name.slack.rpt
  report_design_area >> $::build/$name.slack.rpt
  report_checks -path_delay max -group_path_count 5 -format full -digits 1 > $::build/$name.paths.rpt
  report_checks -path_delay min -group_path_count 5 -format full -digits 1 >> $::build/$name.paths.rpt
}

# Global route
global_route -congestion_report_file $build/route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage grt_before_repair

# Repair on global routes
# No repair_design here: on the top's global routes it buffered some 7,000
# nets that run over the engines and broke no limit.
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

# The nets are routed afresh after repair: at the top, an incremental update
# left overflow that it could not clear, and the detailed router then diverged.
# A few gcell edges short at the engines' pin edges are left to the detailed
# router, which clears that much.
global_route -allow_congestion
estimate_parasitics -global_routing
report_stage grt

# Detailed routing starts only near timing closure, since its repairs
# recover little and each reroute costs many minutes.
if {[sta::worst_slack -max] < -30.0} {
  error "route: setup misses by [format %.1f [sta::worst_slack -max]] ps on global routes"
}

# ASAP7 has no antenna rules, so this finds nothing, but it runs in case a
# later LEF brings some.
check_antennas

# Detailed route
detailed_route -output_drc $build/route.drc.rpt -verbose 1
check_routed_wiring

save_stage route
