# Clock tree stage

source flow/common.tcl
source flow/settings.tcl

read_db $build/place.odb
read_level_sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_level_layers_and_cells

# The clock wires run on M5, whose resistance is well below the platform's
# average clock figure.
set_wire_rc -clock -layer M5

# Memory clock pins
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers. Their clock pins are taken off the clock net here
# and hung on the register tree once it is built.
set memory_clock_pins {}
foreach inst [$block getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} continue
  foreach term [$inst getITerms] {
    if {![regexp {^[rw]?clk$} [[$term getMTerm] getName]]} continue
    lappend memory_clock_pins [list $term [$term getNet]]
    $term disconnect
  }
}

# Small clock nets
# The tree builder can leave a clock of ten registers or fewer with no tree,
# which fails the clock checks, so each such net gets a buffer of its own.
# The buffers go in ahead of the tree: the builder then counts them with the
# clock gate in front of them and balances the gated branch. Put in after
# the tree, they made those registers the latest of the top (record
# clock_balance).
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match BUFx* [[[$driver getInst] getMaster] getName]]} continue
  set sinks 0
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [[$term getMTerm] getName] eq "CLK"} { incr sinks }
  }
  if {$sinks > 0 && $sinks <= 10} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] \
      -buffer_name clock_small_[$net getId] -net_name clock_small_[$net getId]
    puts "clock: buffered [$net getName] with $sinks sinks"
  }
}

clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -max_skew 25

# Memory clock buffers
# Each memory gets a buffer of its own beside its clock pin, fed from the tree
# net whose arrival, plus that buffer, comes closest to the registers' mean.
# Only nets of the memory's own clock count, never a branch behind a gate.
proc tree_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} { return $net }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

estimate_parasitics -placement
set register_arrivals {}
set tree_nets {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} continue
  set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  lappend tree_nets [list $net [get_property $pin arrival_max_rise] [$driver getAvgXY] [tree_root $net]]
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [[$term getMTerm] getName] eq "CLK"} {
      lappend register_arrivals [get_property [get_pins [[$term getInst] getName]/CLK] arrival_max_rise]
      break
    }
  }
}
set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]

proc nearest_feed {term target} {
  lassign [$term getAvgXY] found x y
  set original [dict get $::memory_clock_nets $term]
  set best ""
  set best_error 1e30
  foreach candidate $::tree_nets {
    lassign $candidate net arrival location root
    if {$root ne $original} continue
    lassign $location found net_x net_y
    set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / double($::dbu)}]
    # Far feeds are penalised, since their wire delay is only guessed.
    set error [expr {abs($arrival + 0.25 * $distance - $target) + max(0.0, $distance - 40.0)}]
    if {$error < $best_error} {
      set best [list $net $arrival]
      set best_error $error
    }
  }
  return $best
}

proc pin_arrival {term} {
  get_property [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]] arrival_max_rise
}

set memory_clock_nets {}
set memory_buffers {}
foreach pin $memory_clock_pins {
  lassign $pin term original
  dict set memory_clock_nets $term $original
  set inst [$term getInst]
  lassign [$term getAvgXY] found x y
  set box [$inst getBBox]
  set outward [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? -3.0 : 3.0}]
  lassign [nearest_feed $term [expr {$register_mean - 30.0}]] feed feed_arrival
  $term connect $feed
  set name [$inst getName]_[[$term getMTerm] getName]
  regsub -all {[^A-Za-z0-9_]} $name _ name
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L \
    -load_pins [list [$inst getName]/[[$term getMTerm] getName]] \
    -location [list [expr {$x / double($dbu) + $outward}] [expr {$y / double($dbu)}]] \
    -buffer_name clkmem_$name -net_name clkmem_$name
  lappend memory_buffers [list $term [[[$term getNet] getFirstOutput] getInst] $feed_arrival]
}

# One correction: the buffer's measured delay moves the feed point.
estimate_parasitics -placement
foreach item $memory_buffers {
  lassign $item term buffer feed_arrival
  set delay [expr {[pin_arrival $term] - $feed_arrival}]
  lassign [nearest_feed $term [expr {$register_mean - $delay}]] feed
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $feed
}
estimate_parasitics -placement
foreach pin $memory_clock_pins {
  set term [lindex $pin 0]
  puts "clock: [[$term getInst] getName]/[[$term getMTerm] getName] arrives at\
    [format %.1f [pin_arrival $term]] ps, registers at [format %.1f $register_mean] ps"
}

# Clock ports
# The tree's root buffer stands among its sinks, 120 um from the top's clock
# pins at the south edge and 69 um from the engine's. A buffer at each pin
# drives that wire, so that the pin sees only its own few microns, which a
# partition view's clock pin holds. Cut at the pin, the engine's wire put its
# views' clock 6 to 7 ps late against flat timing (record view_boundary). The
# buffer delays every sink of its clock alike.
foreach clock {clk hclk} {
  set port [$block findBTerm $clock]
  if {$port eq "NULL"} continue
  set box [$port getBBox]
  insert_buffer -net $clock -buffer_cell BUFx12_ASAP7_75t_L \
    -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[[$block getCoreArea] yMin] / double($dbu)}]] \
    -buffer_name clkport_$clock -net_name clkport_$clock
  set buffer [[lindex [[$block findNet $clock] getITerms] 0] getInst]
  puts "clock: [$buffer getName] at the $clock pin drives [[[$buffer findITerm Y] getNet] getName]"
}

# Gated branches
# Registers behind each clock gate, against the register mean above.
estimate_parasitics -placement
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set arrivals {}
  set queue [list [[$inst findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      if {[[$term getMTerm] getName] eq "CLK"} {
        lappend arrivals [pin_arrival $term]
      } elseif {[string match BUF* [[[$term getInst] getMaster] getName]]} {
        lappend queue [[[$term getInst] findITerm Y] getNet]
      }
    }
  }
  if {[llength $arrivals]} {
    puts "clock: gate [$inst getName] [llength $arrivals] registers at\
      [format %.1f [tcl::mathfunc::min {*}$arrivals]] to [format %.1f [tcl::mathfunc::max {*}$arrivals]] ps"
  }
}

# Timing after the tree
# Port budgets now count from the built tree's mean arrival.
set ::clock_tree_built 1
read_level_sdc
estimate_parasitics -placement

# Scan enable
# scan_en reaches every scan flop and clock gate; a fanout limit here makes
# repair build it a buffer tree.
set_max_fanout 24 [get_ports scan_en]

# Long nets are cut here, while they are cheap to buffer. This extraction
# reads a long thin route far faster than sign-off does: one 300 um net from
# an INVx1 read 126 ps of slew here and 728 ps at sign-off.
repair_design_with_case_ports -max_wire_length 100

# Hold is repaired at SS and FF with a small margin, since a block's hold
# reads a few picoseconds worse in flat timing than alone.
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1 > $build/cts.slack.rpt
report_tns -digits 1 >> $build/cts.slack.rpt
report_worst_slack -min -digits 1 >> $build/cts.slack.rpt
report_clock_skew -digits 1 >> $build/cts.slack.rpt
report_clock_latency -digits 1 >> $build/cts.slack.rpt
report_design_area >> $build/cts.slack.rpt
report_checks -path_delay max -group_path_count 5 -format full -digits 1 > $build/cts.paths.rpt
report_checks -path_delay min -group_path_count 5 -format full -digits 1 >> $build/cts.paths.rpt

save_stage cts
