# Holds a placed level to the floorplan and scan targets.
# A file named by CHECK_EDIT is sourced first; tests use it to spoil the layout.

source flow/common.tcl
source flow/settings.tcl
read_db $build/place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc micron {value} { expr {$value / double($::dbu)} }
source flow/scan.tcl

if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}

set failures 0
proc check {ok text} {
  if {$ok} {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

set core [$block getCoreArea]
set die [$block getDieArea]
set macros {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
  if {[$master getType] ni {CORE_SPACER}} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Macro orientation and keep-outs
foreach macro $macros {
  check [expr {[$macro getOrient] in {R0 MX MY R180}}] "[$macro getName] is placed [$macro getOrient]"
}
# The top's engines keep the channel's halo at their sides.
set halo [expr {$level eq "rve_engine" ? $engine_macro_halo : $top_macro_halo}]
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set margin [expr {round($halo * $dbu) - 1}]
  set side $margin
  if {[[$macro getMaster] getName] eq "rve_engine"} { set side [expr {round($top_channel_halo * $dbu) - 1}] }
  set left [expr {[$box xMin] - $side}]
  set right [expr {[$box xMax] + $side}]
  set bottom [expr {[$box yMin] - $margin}]
  set top [expr {[$box yMax] + $margin}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_WELLTAP"} continue
    set cell [$inst getBBox]
    if {[$cell xMax] > $left && [$cell xMin] < $right && [$cell yMax] > $bottom && [$cell yMin] < $top} {
      incr intruders
    }
  }
}
check [expr {$intruders == 0}] "no cell within the keep-out of a macro ($intruders found)"

# Pin sides
proc edge_of {term} {
  set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
  set die [$::block getDieArea]
  if {[$box yMin] <= [$die yMin]} { return bottom }
  if {[$box yMax] >= [$die yMax]} { return top }
  if {[$box xMin] <= [$die xMin]} { return left }
  if {[$box xMax] >= [$die xMax]} { return right }
  return inside
}
set misplaced {}
foreach term [$block getBTerms] {
  if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  set wanted bottom
  if {$level eq "rve_top" && [string match pf_* $name]} { set wanted left }
  if {$level eq "rve_top" && [string match vd_* $name]} { set wanted right }
  if {[edge_of $term] ne $wanted} { lappend misplaced $name }
}
check [expr {![llength $misplaced]}] "every signal pin on its edge ([llength $misplaced] off: [lrange $misplaced 0 4])"

# Routing and supply layers
set top_signal [expr {$level eq "rve_engine" ? "M6" : "M7"}]
set supply_layer [expr {$level eq "rve_engine" ? "M7" : "M9"}]
check [expr {[[[ord::get_db] getTech] findRoutingLayer [$block getMaxRoutingLayer]] ne "NULL"
  && [[[[ord::get_db] getTech] findRoutingLayer [$block getMaxRoutingLayer]] getName] eq $top_signal}] \
  "signals route up to $top_signal"
set high_pins {}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set supply [expr {[$term getNet] ne "NULL" && [[$term getNet] getSigType] in {POWER GROUND}}]
      if {$supply && $layer ne $supply_layer} { lappend high_pins [$term getName]/$layer }
      if {!$supply && [[$box getTechLayer] getRoutingLevel] > [[[[ord::get_db] getTech] findLayer $top_signal] getRoutingLevel]} {
        lappend high_pins [$term getName]/$layer
      }
    }
  }
}
check [expr {![llength $high_pins]}] "supply pins on $supply_layer, signal pins up to $top_signal ([lrange [lsort -unique $high_pins] 0 4])"
if {$level eq "rve_top"} {
  set power_only 1
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach wire [$net getSWires] { set power_only 0 }
  }
  check $power_only "M8 and M9 carry only the grid"
}

# Level floorplan
if {$level eq "rve_engine"} {
  set core_area [expr {[micron [$core dx]] * [micron [$core dy]]}]
  set utilization [expr {100.0 * $cell_area / $core_area}]
  check [expr {abs($utilization - 100.0 * $engine_utilization) <= 3.0}] \
    [format "utilization %.1f%% against %.0f%%" $utilization [expr {100.0 * $engine_utilization}]]
  set rams [lsort [lmap macro $macros { list [[$macro getBBox] xMin] [$macro getOrient] }]]
  check [expr {[lmap ram $rams { lindex $ram 1 }] eq {MY R0 MY R0}}] "rule macros in facing pairs from the west edge"
} else {
  proc engine_box {name} { return [[$::block findInst $name] getBBox] }
  foreach name {u_engine0 u_engine1 u_engine2 u_engine3} orientation {R0 MY MX R180} {
    check [expr {[[$block findInst $name] getOrient] eq $orientation}] "$name placed $orientation"
  }
  foreach {west east} {u_engine0 u_engine1 u_engine2 u_engine3} {
    set channel [micron [expr {[[engine_box $east] xMin] - [[engine_box $west] xMax]}]]
    check [expr {$channel > 0 && $channel <= 12.0}] [format "channel between %s and %s is %.1f um" $west $east $channel]
  }
  # South pins at the channel's foot, between the south engines
  set foot_left [[engine_box u_engine2] xMax]
  set foot_right [[engine_box u_engine3] xMin]
  set off_foot {}
  foreach term [$block getBTerms] {
    if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] in {POWER GROUND}} continue
    if {[edge_of $term] ne "bottom"} continue
    set box [$term getBBox]
    if {[$box xMin] < $foot_left || [$box xMax] > $foot_right} { lappend off_foot [$term getName] }
  }
  check [expr {![llength $off_foot]}] [format "south pins between x = %.2f and %.2f um (%d off: %s)" \
    [micron $foot_left] [micron $foot_right] [llength $off_foot] [lrange $off_foot 0 4]]

  # The channel below the spine holds only buffers, inverters and taps
  set spine_bottom [[engine_box u_engine2] yMax]
  set channel_cells 0
  set channel_logic {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box yMax] > $spine_bottom || [$box xMin] < $foot_left || [$box xMax] > $foot_right} continue
    incr channel_cells
    if {![regexp {^(BUF|INV|TAPCELL)} [[$inst getMaster] getName]]} { lappend channel_logic [$inst getName] }
  }
  check [expr {![llength $channel_logic]}] [format "channel holds %d cells, %d of them logic (%s)" \
    $channel_cells [llength $channel_logic] [lrange $channel_logic 0 4]]

  set ratio [expr {double([$die dx]) / [$die dy]}]
  check [expr {abs($ratio - 1.5) < 0.01}] [format "die is %.3f:1" $ratio]

  # Crossbar registers by the bank gap
  # The gap is the widest space between neighbouring banks, and the zone
  # runs over the bank on either side of it to the inner pin channels.
  set banks [lsort -integer -index 0 [lmap macro $macros {
    if {![string match fakeram_256x128* [[$macro getMaster] getName]]} continue
    list [[$macro getBBox] xMin] [[$macro getBBox] xMax]
  }]]
  set gap 0
  foreach west [lrange $banks 0 end-1] east [lrange $banks 1 end] {
    if {[lindex $east 0] - [lindex $west 1] > $gap} {
      set gap [expr {[lindex $east 0] - [lindex $west 1]}]
      set zone_left [lindex $west 0]
      set zone_right [lindex $east 1]
    }
  }

  # Each read-bus pin of an engine is traced back through buffers and
  # inverters to the register that drives it.
  set pins 0
  set registers {}
  foreach engine [$block getInsts] {
    if {[[$engine getMaster] getName] ne "rve_engine"} continue
    foreach term [$engine getITerms] {
      if {![string match pbr_rsp_* [[$term getMTerm] getName]]} continue
      incr pins
      set net [$term getNet]
      while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
        set inst [[$net getFirstOutput] getInst]
        if {[[$inst getMaster] isSequential]} {
          lappend registers $inst
          break
        }
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} break
        set net [[$inst findITerm A] getNet]
      }
    }
  }
  set outside 0
  set farthest 0.0
  foreach register $registers {
    set box [$register getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set distance [micron [expr {max($zone_left - $x, $x - $zone_right, 0)}]]
    if {$distance > 0} {
      incr outside
      set farthest [expr {max($farthest, $distance)}]
    }
  }
  check [expr {$pins > 0 && [llength $registers] == $pins && $outside == 0}] \
    [format "crossbar registers of %d read-bus pins between x = %.1f and %.1f um (%d found, %d outside, farthest %.1f um out)" \
      $pins [micron $zone_left] [micron $zone_right] [llength $registers] $outside $farthest]
}

# Scan chains
# Each chain is traced back from its scan output, through any buffers that
# repair put in, to a scan input.
set chains 0
set mixed 0
set bad_ends 0
foreach term [$block getBTerms] {
  if {![string match scan_out* [$term getName]] || [$term getNet] eq "NULL"} continue
  set net [$term getNet]
  set domains {}
  set last ""
  set complete 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set complete [expr {$last ne "" && [llength [$net getBTerms]] > 0}]
      break
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[string match BUF* [$master getName]]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[$master findMTerm SI] ne "NULL"} {
      if {$last eq ""} { set last $inst }
      lappend domains [clock_root $inst]
      set net [[$inst findITerm SI] getNet]
    } else {
      break
    }
    if {$net eq "NULL"} break
  }
  # Chains of a hardened partition pass straight through this level.
  if {$last eq "" && [[$driver getInst] getMaster] ne "NULL" && [[[$driver getInst] getMaster] isBlock]} continue
  if {!$complete} {
    puts "scan chain to [$term getName] does not reach a scan input"
    continue
  }
  incr chains
  if {[llength [lsort -unique $domains]] > 1} { incr mixed }
  if {[string match *stage1* [$last getName]]} { incr bad_ends }
}
set wanted [expr {$level eq "rve_engine" ? $engine_chains : $top_core_chains + $top_fabric_chains}]
check [expr {$chains == $wanted}] "$chains scan chains stitched, $wanted wanted"
check [expr {$mixed == 0}] "no chain mixes clock domains ($mixed do)"
check [expr {$bad_ends == 0}] "no chain ends on a synchronizer's first stage ($bad_ends do)"

if {$failures} {
  error "$failures floorplan checks failed"
}
