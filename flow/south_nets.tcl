# South-edge nets of the top
# Each south port is followed through single-load buffers and inverters to
# its first logic load, or to the first net that fans out. Outputs are
# followed back the same way to their first logic driver. A net counts as
# routed round an engine when a global-route guide of it lies beside or
# under a south engine, outside the channel and the spine; on a layout
# without guides, when its wire is over 100 um longer than the way from the
# pin to its farthest load. Clock nets stop at the first cell, which belongs
# to the tree.

proc south_micron {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

proc south_is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# Worst slew at a pin over the rising and falling edges, in the first corner
proc south_slew {term} {
  set name [string map {[ \\[ ] \\] * \\* ? \\?} "[[$term getInst] getName]/[[$term getMTerm] getName]"]
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { error "south nets: no timing pin for $name" }
  sta::redirect_string_begin
  if {[llength $::corners] > 1} {
    report_slews -scenes [lindex $::corners 0] -digits 3 $pin
  } else {
    report_slews -digits 3 $pin
  }
  set line [sta::redirect_string_end]
  if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $line -> rise fall]} {
    error "south nets: no slew at [$term getName] in '$line'"
  }
  expr {max($rise, $fall)}
}

proc south_centre {term} {
  set box [$term getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Wire length of each net from the router's own measure
proc south_lengths {nets kind} {
  set file [file join $::build south_nets.lengths]
  report_wire_length -net [lmap net $nets { $net getName }] -$kind -file $file
  set lengths {}
  set in [open $file]
  foreach line [split [read $in] \n] {
    if {[regexp {^[a-z]+:\s+(\S+)\s+([0-9.]+)\s+[0-9]+$} $line -> name length]} {
      dict set lengths $name $length
    } elseif {[string trim $line] ne "" && ![string match "tool *" $line]} {
      error "south nets: unread wire length line '$line'"
    }
  }
  close $in
  file delete $file
  return $lengths
}

# Guides of a net beside or under the south engines, or -1 without guides
proc south_guides_outside {net} {
  set guides [$net getGuides]
  if {![llength $guides]} { return -1 }
  set outside 0
  foreach guide $guides {
    set box [$guide getBox]
    if {[$box yMax] <= $::south_spine_bottom && ([$box xMax] <= $::south_foot_left || [$box xMin] >= $::south_foot_right)} {
      incr outside
    }
  }
  return $outside
}

proc report_south_nets {file kind limit} {
  set block [ord::get_db_block]
  set die_bottom [[$block getDieArea] yMin]
  set centre_y [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
  set engines {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rve_engine"} continue
    if {[[$inst getBBox] yMax] < $centre_y} { lappend engines [$inst getBBox] }
  }
  lassign [lsort -integer -index 0 [lmap box $engines { list [$box xMin] [$box xMax] [$box yMax] }]] west east
  set ::south_foot_left [lindex $west 1]
  set ::south_foot_right [lindex $east 0]
  set ::south_spine_bottom [lindex $west 2]
  set rows {}
  set all_nets {}
  foreach term [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set pin_box [$term getBBox]
    if {[$pin_box yMin] > $die_bottom} continue
    set layer [[[lindex [[lindex [$term getBPins] 0] getBoxes] 0] getTechLayer] getName]
    set is_clock [expr {[$net getSigType] eq "CLOCK" || [$term getName] in {clk hclk}}]
    set chain [list $net]
    set input [expr {[$term getIoType] eq "INPUT"}]
    while {!$is_clock} {
      if {$input} {
        set loads [lmap member [$net getITerms] { expr {[$member isInputSignal] ? $member : [continue]} }]
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {![south_is_repeater $inst]} break
        set next [[$inst findITerm Y] getNet]
      } else {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![south_is_repeater $inst]} break
        set next [[$inst findITerm A] getNet]
      }
      if {$next eq "NULL" || $next in $chain} break
      lappend chain $next
      set net $next
    }
    set last [lindex $chain end]
    set ends {}
    foreach member [$last getITerms] {
      if {$input ? [$member isInputSignal] : [$member isOutputSignal]} { lappend ends $member }
    }
    lassign [south_centre $term] pin_x pin_y
    set farthest 0
    set far_end ""
    foreach member $ends {
      lassign [south_centre $member] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$far_end eq "" || $distance > $farthest} {
        set farthest $distance
        set far_end $member
      }
    }
    set slew 0.0
    foreach chain_net $chain {
      foreach member [$chain_net getITerms] {
        if {[$member isInputSignal] || [$member isOutputSignal]} {
          set slew [expr {max($slew, [south_slew $member])}]
        }
      }
    }
    set driver_cell "port"
    foreach member [[lindex $chain 0] getITerms] {
      set inst [$member getInst]
      if {[south_is_repeater $inst]} { set driver_cell [[$inst getMaster] getName]; break }
    }
    set end_name [expr {$far_end eq "" ? "-" : "[[$far_end getInst] getName]/[[$far_end getMTerm] getName]"}]
    if {[llength $ends] > 1} { set end_name "$end_name ([llength $ends] loads)" }
    lappend rows [list [$term getName] $layer [format %.2f [south_micron $pin_x]] $driver_cell $end_name \
      [format %.1f [south_micron $farthest]] $chain]
    lappend all_nets {*}$chain
  }
  set routed {}
  foreach net [lsort -unique $all_nets] {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend routed $net }
  }
  set lengths [south_lengths $routed $kind]

  set out [open $file w]
  puts $out [format "%-14s %-3s %8s %-20s %-56s %9s %9s %9s %s" \
    port pin x buffer "first load or driver" "distance" "wire" "slew_ps" note]
  set detours 0
  set slow 0
  set worst_slew 0.0
  set worst_port ""
  foreach row $rows {
    lassign $row name layer x buffer end_name distance chain
    set wire 0.0
    set slew 0.0
    foreach chain_net $chain {
      set wire [expr {$wire + ([dict exists $lengths [$chain_net getName]] ? [dict get $lengths [$chain_net getName]] : 0.0)}]
      foreach member [$chain_net getITerms] {
        if {[$member isInputSignal] || [$member isOutputSignal]} {
          set slew [expr {max($slew, [south_slew $member])}]
        }
      }
    }
    set notes {}
    set outside 0
    foreach chain_net $chain {
      set count [south_guides_outside $chain_net]
      if {$count < 0} {
        if {$wire > $distance + 100.0 && ![string match "* loads)" $end_name]} { set outside 1 }
      } else {
        incr outside $count
      }
    }
    if {$outside} {
      lappend notes round
      incr detours
    }
    if {$slew > 0.8 * $limit} {
      lappend notes "over 4/5 of limit"
      incr slow
    }
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_port $name
    }
    puts $out [format "%-14s %-3s %8s %-20s %-56s %9s %9.1f %9.1f %s" \
      $name $layer $x $buffer $end_name $distance $wire $slew [join $notes ", "]]
  }
  puts $out [format "%d south nets, %d routed round an engine, %d over four fifths of the %.0f ps slew limit, worst %.1f ps (%s)" \
    [llength $rows] $detours $slow $limit $worst_slew $worst_port]
  close $out
  puts [format "south nets: %d, %d routed round an engine, %d over four fifths of the slew limit, worst %.1f ps (%s)" \
    [llength $rows] $detours $slow $worst_slew $worst_port]
}
