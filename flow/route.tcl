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

# Spacing for nets that neighbours must not disturb
# The router's crosstalk estimate found the reset inputs able to move by up
# to 0.7 of the supply, and the verdict streams into the collector slowed by
# switching neighbours over the banks. These nets get twice the spacing, with
# every buffer stage behind them, as do the clock nets.
proc buffer_tree_nets {nets} {
  set found {}
  set queue $nets
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $found [$net getName]]} continue
    dict set found [$net getName] $net
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
      foreach other [$inst getITerms] {
        if {[$other isInputSignal] || [$other isOutputSignal]} { lappend queue [$other getNet] }
      }
    }
  }
  return [dict values $found]
}

set quiet_nets {}
foreach name {rst_n hresetn scan_en test_mode} {
  lappend quiet_nets [$block findNet $name]
}
foreach term [$block getITerms] {
  set inst [$term getInst]
  if {![string match u_engine* [$inst getName]]} continue
  if {[regexp {^(vrd_|scan_en|rst_n)} [[$term getMTerm] getName]]} { lappend quiet_nets [$term getNet] }
}
create_ndr -name double_spacing -spacing *2 -width *1
set quiet_nets [buffer_tree_nets $quiet_nets]
foreach net $quiet_nets {
  assign_ndr -ndr double_spacing -net [$net getName]
}
assign_ndr -ndr double_spacing -all_clocks

# At the top, both reset inputs run some 120 um up the channel between the
# engines to their first buffer at the spine, beside the scan and register
# port wires, and double spacing still left them able to move by 0.69 of the
# supply. These two wires get twice the width and four times the spacing.
create_ndr -name reset_wire -spacing *4 -width *2
foreach name {rst_n hresetn} {
  if {[$block findNet $name] ne "NULL"} { assign_ndr -ndr reset_wire -net $name }
}
puts "route: double spacing on [llength $quiet_nets] nets and the clock nets"

# Gcell edges short of tracks after a global route, read from the gcell
# grid. The router's overflow lines are counted before each of its rounds,
# so the last of them is not what is left, and with overflow at the end it
# only warns and hands the rest to the detailed router. The first global
# route only feeds the repair's estimates and is routed afresh after it, so
# its count is printed; the second, which the detailed router starts from,
# stops the stage on any short edge.
proc count_overflow {route} {
  set grid [[ord::get_db_block] getGCellGrid]
  set columns [llength [$grid getGridX]]
  set rows [llength [$grid getGridY]]
  set short 0
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getRoutingLevel] == 0} continue
    for {set x 0} {$x < $columns} {incr x} {
      for {set y 0} {$y < $rows} {incr y} {
        if {[$grid getUsage $layer $x $y] > [$grid getCapacity $layer $x $y]} { incr short }
      }
    }
  }
  puts "route: $short gcell edges short of tracks after the $route global route"
  return $short
}

# Global route
global_route -congestion_report_file $build/route.congestion.rpt -verbose
count_overflow first
estimate_parasitics -global_routing
report_stage grt_before_repair

# Repair on global routes
# No repair_design here: on the top's global routes it buffered some 7,000
# nets that run over the engines and broke no limit.
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10

# Slow edges at the SRAM inputs and on the scan-enable, test-mode and reset
# trees, judged on the global routes (flow/edges.tcl). At the top the same
# step put in 983 cells on 913 nets, and the second global route then left a
# gcell edge short of tracks in the spine, so the top takes it on its routed
# wires in the ECO stage instead (record slow_edges).
if {$level eq "rve_engine"} {
  source flow/edges.tcl
  sharpen_slow_edges grt
}
detailed_placement
check_placement -verbose

# The nets are routed afresh after repair: at the top, an incremental update
# left overflow that it could not clear, and the detailed router then diverged.
global_route -verbose
if {[count_overflow second]} {
  error "route: the second global route ends with overflow"
}
estimate_parasitics -global_routing
report_stage grt
if {$level eq "rve_top"} {
  source flow/south_nets.tcl
  report_south_nets $build/south_nets.grt.txt global_route 320.0
}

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
