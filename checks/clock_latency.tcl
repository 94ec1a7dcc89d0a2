# Clock arrival at every register and macro clock pin of one level, functional mode

set level $::env(LEVEL)
set corner $::env(CORNER)

# Cells, macros and, at the top, the engine's own timing view
source checks/cell_libraries.tcl
if {$level eq "rve_top"} {
  read_liberty $::env(ENGINE_VIEW)
}

read_verilog $::env(NETLIST)
link_design $level
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  puts "clock_latency: no parasitics, development run on an unrouted netlist"
}
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc

# One line a clock pin: pin, cell, early and late arrival (ps), late slew (ps)
set out [open $::env(TABLE) w]
puts $out "pin\tcell\tearly\tlate\tslew"
foreach pin [get_pins -of_objects [all_registers -clock clk] -filter "is_clock==1"] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  set slew [get_property $pin slew_max_rise]
  puts $out [format "%s\t%s\t%.2f\t%.2f\t%.2f" [get_full_name $pin] $cell $early $late $slew]
}
close $out
