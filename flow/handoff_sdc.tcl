# Worst slack of a signed-off database in one mode and corner, under the
# project's SDC or under a hand-off SDC (HANDOFF_SDC)

source flow/common.tcl

set mode $::env(MODE)
set spef $::env(SPEF)
read_db $::env(FINAL_DB)

# Parasitics go in before the constraints, because the port budgets look
# up the tree's arrivals, and again after them, because a load set once an
# arrival was asked for is only seen on a fresh read.
read_spef $spef
if {[info exists ::env(HANDOFF_SDC)]} {
  read_sdc $::env(HANDOFF_SDC)
} else {
  set ::clock_tree_built 1
  read_sdc constraints/$level.$mode.sdc
}
read_spef $spef

# Worst slack
# At a port it is taken from the worst path from or to it. The port's own
# slack property can differ where an input delay has a reference pin.
proc slack_text {value} {
  expr {$value eq "INF" || abs($value) > 1e20 ? "INF" : [format %.4f $value]}
}

proc worst_path {delay args} {
  set worst INF
  foreach path [find_timing_paths {*}$args -path_delay $delay -group_path_count 1] {
    set slack [get_property $path slack]
    set worst [expr {$worst eq "INF" ? $slack : min($worst, $slack)}]
  }
  slack_text $worst
}

set table [open $::env(SLACK_TABLE) w]
puts $table "# level $level mode $mode corner $corner (ps)"
puts $table "all setup [slack_text [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $table "all hold [slack_text [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $table "registers setup [worst_path max -from [all_registers] -to [all_registers]]"
puts $table "registers hold [worst_path min -from [all_registers] -to [all_registers]]"
set ports [lmap object [get_ports *] { list [get_full_name $object] $object }]
foreach port [lsort -dictionary -index 0 $ports] {
  lassign $port name object
  set side [expr {[get_property $object direction] eq "input" ? "-from" : "-to"}]
  puts $table "port:$name setup [worst_path max $side $object]"
  puts $table "port:$name hold [worst_path min $side $object]"
}
close $table

# Constraints as read, with the clock arrival at each reference pin and each
# clock's mean, from which the hand-off SDC is written
if {[info exists ::env(SDC_OUT)]} {
  write_sdc -digits 4 $::env(SDC_OUT)
  set in [open $::env(SDC_OUT)]
  set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [read $in]]]
  close $in
  set out [open $::env(SDC_OUT).arrivals w]
  foreach reference $references {
    regexp {\{([^\}]+)\}} $reference -> name
    set pin [get_pins $name]
    puts $out [format "pin %s %.4f %.4f" $name [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
  foreach clock [all_clocks] {
    set name [get_full_name $clock]
    puts $out [format "mean %s %.4f" $name [mean_clock_arrival $name]]
  }
  close $out
}
