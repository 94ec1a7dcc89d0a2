# Slow edges at the pins where they harm most
#
# The router's crosstalk estimate counts a pin as a slow edge when its slew
# is over 108.3 ps at SS or 71.3 ps at FF (record slow_edges). Clock pins
# have the tree's own limits. The inputs of the SRAMs and engines and the
# pins of the scan-enable, test-mode and reset trees are held here to four
# fifths of that on the global routes, so that they stay below it once
# routed. Data pins keep the library's limits.
#
# The slow nets were of three kinds: long nets that detour round the engines
# in the top's channels, small buffers that drive a bus bit to four SRAMs,
# and ports under case analysis, which get no port buffer, wired straight to
# their gates.

set edge_limits {SS 86.0 FF 57.0}

# A new buffer costs a slow group 20 to 90 ps, so groups with less setup
# slack than this on the global routes are left as they are. At the top the
# scan-enable runs to the engines were 42 ps short after one was put in each
# (record slow_edges).
set edge_setup_reserve 60.0

# Groups farther than this from their driver get their buffer halfway
set edge_halfway 80.0

proc edge_is_repeater {pin} {
  set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
  expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}
}

# Input pins of the repeater trees that start at the given ports
proc edge_tree_pins {ports} {
  set nets [get_nets -quiet -of_objects [get_ports -quiet $ports]]
  set seen [dict create]
  set pins {}
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    set name [get_full_name $net]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      lappend pins $load
      if {[edge_is_repeater $load]} {
        lappend nets [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"]]
      }
    }
  }
  return $pins
}

proc edge_guarded_pins {} {
  set pins [edge_tree_pins {scan_en test_mode rst_n hresetn}]
  set macros [get_cells -quiet -filter {ref_name =~ fakeram* || ref_name =~ fakeregfile* || ref_name == rve_engine} *]
  foreach pin [get_pins -quiet -of_objects $macros -filter "direction == input"] {
    if {![get_property $pin is_clock]} { lappend pins $pin }
  }
  return $pins
}

# Greater of the rising and falling slew at a pin in one corner
proc edge_slew {pin corner} {
  sta::redirect_string_begin
  report_slews -scenes $corner -digits 3 $pin
  set line [sta::redirect_string_end]
  if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $line -> rise fall]} {
    error "edges: no slew at [get_full_name $pin] in '$line'"
  }
  expr {max($rise, $fall)}
}

proc edge_ratio {pin} {
  set worst 0.0
  foreach {corner limit} $::edge_limits {
    set worst [expr {max($worst, [edge_slew $pin $corner] / $limit)}]
  }
  return $worst
}

# Stronger buffer or inverter of the same kind, or nothing
proc edge_stronger {master} {
  set steps {
    BUFx2 BUFx4 BUFx3 BUFx6f BUFx4 BUFx6f BUFx4f BUFx6f BUFx5 BUFx8
    BUFx6f BUFx12f BUFx8 BUFx12f BUFx10 BUFx16f BUFx12 BUFx16f BUFx12f BUFx16f
    INVx1 INVx3 INVx2 INVx4 INVx3 INVx6 INVx4 INVx8 INVx5 INVx11 INVx6 INVx11 INVx8 INVx13
  }
  if {![regexp {^([A-Za-z]+x[0-9]+f?)(_ASAP7_75t_.*)$} $master -> size suffix]} { return "" }
  if {![dict exists $steps $size]} { return "" }
  set cell [dict get $steps $size]$suffix
  expr {[llength [get_lib_cells -quiet */$cell]] ? $cell : ""}
}

# Place of a pin or a port, in database units
proc edge_xy {pin} {
  if {[catch {sta::sta_to_db_pin $pin} term] || $term eq "NULL"} {
    set term [[ord::get_db_block] findBTerm [get_full_name $pin]]
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign [$term getAvgXY] found x y
  list $x $y
}

# Groups of slow loads that one buffer can serve: at most 16 pins within
# 30 um of the group's first pin, in order of place
proc edge_groups {loads} {
  set dbu [dbu_per_micron]
  set placed {}
  foreach load $loads {
    lassign [edge_xy $load] x y
    lappend placed [list $x $y $load]
  }
  set groups {}
  foreach entry [lsort -integer -index 1 [lsort -integer -index 0 $placed]] {
    lassign $entry x y load
    set joined 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lassign [lindex $groups $i] gx gy pins
      if {[llength $pins] < 16 && abs($x - $gx) + abs($y - $gy) <= 30 * $dbu} {
        lset groups $i 2 [concat $pins [list $load]]
        set joined 1
        break
      }
    }
    if {!$joined} { lappend groups [list $x $y [list $load]] }
  }
  set result {}
  foreach group $groups { lappend result [lindex $group 2] }
  return $result
}

proc dbu_per_micron {} {
  [ord::get_db_block] getDbUnitsPerMicron
}

proc edge_centre {pins} {
  set cx 0.0
  set cy 0.0
  foreach pin $pins {
    lassign [edge_xy $pin] x y
    set cx [expr {$cx + $x / double([llength $pins])}]
    set cy [expr {$cy + $y / double([llength $pins])}]
  }
  list $cx $cy
}

# Mends each net that drives a guarded pin over the limits. A port gets a
# buffer at its pin. The slow loads are taken in groups that one buffer can
# serve; a lone group near a buffer or inverter gets a stronger driver, and
# every other group with the setup slack to spare a buffer of its own, among
# its loads, or halfway to them when they lie far from the driver.
# The new and resized cells are kept from later repairs, which else size
# them back down for hold. Returns the number of nets mended.
proc sharpen_slow_edges {stage} {
  set dbu [dbu_per_micron]
  set slow [dict create]
  set checked 0
  foreach pin [edge_guarded_pins] {
    incr checked
    if {[edge_ratio $pin] <= 1.0} continue
    dict lappend slow [get_full_name [get_nets -of_objects $pin]] $pin
  }
  set mended 0
  set kept {}
  foreach name [lsort [dict keys $slow]] {
    set loads [dict get $slow $name]
    set net [get_nets $name]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set cell [get_cells -quiet -of_objects $driver]
    if {[[sta::sta_to_db_net $net] isDoNotTouch] || ([llength $cell] && [[sta::sta_to_db_inst $cell] isDoNotTouch])} {
      puts "edges: $name is kept as it is, [llength $loads] slow pins"
      continue
    }
    incr mended
    if {[llength $driver] != 1} {
      set port [get_ports -quiet -of_objects $net -filter "direction == input"]
      if {![llength $port]} {
        error "edges: $name has no single driver"
      }
      lassign [edge_xy $port] x y
      set inst [insert_buffer -net $name -buffer_cell BUFx4_ASAP7_75t_L \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name edge_port -net_name edge_port]
      lappend kept [sta::sta_to_db_inst $inst]
      puts "edges: $name buffered at its port for [llength $loads] slow pins"
      continue
    }
    lassign [edge_xy $driver] dx dy
    set groups [edge_groups $loads]
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    if {[llength $groups] == 1 && [edge_is_repeater $driver]} {
      lassign [edge_centre $loads] cx cy
      set stronger [edge_stronger $master]
      if {$stronger ne "" && abs($cx - $dx) + abs($cy - $dy) <= 40 * $dbu} {
        replace_cell $cell $stronger
        lappend kept $inst
        puts "edges: $name driver $master to $stronger for [llength $loads] slow pins"
        continue
      }
    }
    foreach group $groups {
      set slack 1e9
      foreach pin $group { set slack [expr {min($slack, [get_property $pin slack_max])}] }
      if {$slack < $::edge_setup_reserve} {
        puts [format "edges: %s keeps %d slow pins, %.1f ps of setup slack" $name [llength $group] $slack]
        continue
      }
      lassign [edge_centre $group] cx cy
      set reach [expr {(abs($cx - $dx) + abs($cy - $dy)) / double($dbu)}]
      if {$reach > $::edge_halfway} {
        set x [expr {($cx + $dx) / 2.0 / $dbu}]
        set y [expr {($cy + $dy) / 2.0 / $dbu}]
        set what "halfway"
      } else {
        set x [expr {$cx / $dbu}]
        set y [expr {$cy / $dbu}]
        set what "among them"
      }
      # A load that an earlier round put in is held from later repairs, and
      # the buffer insertion refuses such a load until it is released.
      set held {}
      foreach pin $group {
        set load [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[$load isDoNotTouch]} {
          $load setDoNotTouch 0
          lappend held $load
        }
      }
      set buffer [insert_buffer -load_pins $group -buffer_cell BUFx6f_ASAP7_75t_L -location [list $x $y] \
        -buffer_name edge_$stage -net_name edge_$stage]
      foreach load $held { $load setDoNotTouch 1 }
      lappend kept [sta::sta_to_db_inst $buffer]
      puts [format "edges: %s gets a buffer %s (%.0f um) for %d slow pins" $name $what $reach [llength $group]]
    }
  }
  # Kept from later repairs only now, since a cell mended here can be a load
  # of a net mended after it.
  foreach inst $kept { $inst setDoNotTouch 1 }
  set ::edge_cells $kept
  puts "edges: $mended nets mended with [llength $kept] cells, of [dict size $slow] with slow guarded pins, $checked pins checked"
  return $mended
}

# The same on a routed database: only the new and resized cells move, and
# the nets on their pins are routed again.
proc sharpen_routed_slow_edges {stage} {
  set block [ord::get_db_block]
  global_route -start_incremental
  sharpen_slow_edges $stage
  set moved [dict create]
  foreach inst $::edge_cells { dict set moved [$inst getName] 1 }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moved [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  set nets [dict create]
  foreach inst $::edge_cells {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
      dict set nets [$net getName] $net
    }
  }
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  detailed_route -verbose 0
  puts "edges: [llength $::edge_cells] cells placed, [dict size $nets] nets routed again"
}
