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

# Slow edges
# The router's slow-edge warning (RSZ-9976) gives a count and the worst pin
# only, so the same pins are listed here by class. It takes the slower of the
# rise and fall slews at each wire end (cell inputs and output ports) and
# counts a pin that is over the threshold of either corner. Only the FF
# threshold stands in the warning; the SS one shows when the worst pin is at
# SS, and was read from a run made so. Neither moved with the clock periods,
# the slew limit or the layout. The crosstalk terms leave slews as they are,
# so the listing is the same with them off.
set slow_edge_limits {SS 108.321 FF 71.263}

proc is_repeater {pin} {
  set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
  expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}
}

# Nets of a buffer tree, from its root nets forward through buffers and inverters
proc repeater_tree {nets} {
  set found [dict create]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    set name [get_full_name $net]
    if {[dict exists $found $name]} {
      continue
    }
    dict set found $name 1
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[is_repeater $load]} {
        lappend nets [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"]]
      }
    }
  }
  return [dict keys $found]
}

# Net at the head of the buffers that drive a pin
proc tree_root {pin} {
  set net [get_nets -of_objects $pin]
  while {1} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1 || ![is_repeater $driver]} {
      return $net
    }
    set net [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]]
  }
}

proc mark_tree {class nets} {
  foreach name [repeater_tree $nets] {
    foreach pin [get_pins -quiet -of_objects [get_nets $name] -filter "direction == input"] {
      set ::edge_class([get_full_name $pin]) $class
    }
  }
}

set start [clock milliseconds]
array unset edge_class
set blocks [get_cells -quiet -filter {ref_name =~ fakeram* || ref_name =~ fakeregfile* || ref_name == rve_engine} *]
foreach pin [get_pins -quiet -of_objects $blocks -filter "direction == input"] {
  set edge_class([get_full_name $pin]) macro_input
}
mark_tree scan_enable [get_nets -of_objects [get_ports -quiet {scan_en test_mode}]]
set reset_roots [get_nets -of_objects [get_ports -quiet {rst_n hresetn}]]
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter {ref_name == rve_engine} *] -filter "name == rst_n"] {
  lappend reset_roots [tree_root $pin]
}
mark_tree reset $reset_roots

set ends [concat [get_pins -hierarchical -filter "direction == input" *] [get_ports -filter "direction == output" *]]
if {![llength $ends]} {
  error "slow edges: no pins to check"
}
set classes {clock reset scan_enable macro_input data}
foreach class $classes {
  set slow($class) {}
}
foreach end $ends {
  set name [get_full_name $end]
  set worst 0
  foreach {corner limit} $slow_edge_limits {
    sta::redirect_string_begin
    report_slews -scenes $corner -digits 3 $end
    set line [sta::redirect_string_end]
    if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $line -> rise fall]} {
      error "slow edges: no slew at $name in '$line'"
    }
    set slew [expr {max($rise, $fall)}]
    if {$slew / $limit > $worst} {
      set worst [expr {$slew / $limit}]
      set edge [list $name $corner $slew]
    }
  }
  if {$worst <= 1} {
    continue
  }
  if {[get_property $end is_clock]} {
    set class clock
  } elseif {[info exists edge_class($name)]} {
    set class $edge_class($name)
  } else {
    set class data
  }
  lappend slow($class) [list $worst {*}$edge]
}

set report [open $out/$mode.slow_edges.rpt w]
puts $report "threshold [join $slow_edge_limits { }]"
puts $report "checked [llength $ends]"
foreach class $classes {
  set pins [lsort -real -decreasing -index 0 $slow($class)]
  if {[llength $pins]} {
    lassign [lindex $pins 0] ratio pin corner slew
    puts $report [format "class %s %d worst %s %s %.3f %.2f" $class [llength $pins] $pin $corner $slew $ratio]
  } else {
    puts $report "class $class 0"
  }
  if {$class ne "data"} {
    foreach entry $pins {
      lassign $entry ratio pin corner slew
      puts $report [format "  %s %s %.3f %.2f" $pin $corner $slew $ratio]
    }
  }
}
close $report
puts "crosstalk: slow edges listed in [expr {[clock milliseconds] - $start}] ms"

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
