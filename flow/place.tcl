# Placement stage: timing-driven global placement, scan stitching, repair
# and legalisation

source flow/common.tcl
source flow/settings.tcl
source flow/scan.tcl

read_db $build/floorplan.odb
read_level_sdc
set block [ord::get_db_block]

set_level_layers_and_cells

# Crossbar registers
# The registers that drive the engines' read-bus pins, and the inverters
# behind them, stay by the bank gap, between the inner pin channels of the
# two bank groups: above the banks for the north engines and below them for
# the south ones. Left free, the placer takes the east engines' registers
# under those engines' pins, and one zone over the whole spine crowds the gap.
if {$level eq "rve_top"} {
  set die [$block getDieArea]
  set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
  set zone_left [$die xMin]
  set zone_right [$die xMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set box [$inst getBBox]
    set bank_bottom [$box yMin]
    set bank_top [$box yMax]
    if {[$box xMax] <= $centre_x} { set zone_left [expr {max($zone_left, [$box xMin])}] }
    if {[$box xMin] >= $centre_x} { set zone_right [expr {min($zone_right, [$box xMax])}] }
  }
  # The zones end at the engines' port edges. The legaliser keeps a zone's
  # rows for its own cells, and a south zone that reached down into the
  # channel kept the repeaters of the south nets out of it.
  set spine_bottom [$die yMin]
  set spine_top [$die yMax]
  foreach engine [$block getInsts] {
    if {[[$engine getMaster] getName] ne "rve_engine"} continue
    set box [$engine getBBox]
    if {[$box yMin] > $centre_y} {
      set spine_top [expr {min($spine_top, [$box yMin])}]
    } else {
      set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
    }
  }
  set north [odb::dbRegion_create $block crossbar_north]
  $north setRegionType INCLUSIVE
  odb::dbBox_create $north $zone_left $bank_top $zone_right $spine_top
  set south [odb::dbRegion_create $block crossbar_south]
  $south setRegionType INCLUSIVE
  odb::dbBox_create $south $zone_left $spine_bottom $zone_right $bank_bottom
  foreach engine [$block getInsts] {
    if {[[$engine getMaster] getName] ne "rve_engine"} continue
    set region [expr {[[$engine getBBox] yMin] > $centre_y ? $north : $south}]
    foreach term [$engine getITerms] {
      if {![string match pbr_rsp_* [[$term getMTerm] getName]]} continue
      set net [$term getNet]
      while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
        set inst [[$net getFirstOutput] getInst]
        set master [$inst getMaster]
        if {![$master isSequential] && ![regexp {^(BUF|INV)} [$master getName]]} break
        $region addInst $inst
        if {[$master isSequential]} break
        set net [[$inst findITerm A] getNet]
      }
    }
  }
  puts "crossbar: [llength [$north getRegionInsts]] cells north, [llength [$south getRegionInsts]] south"
}

# Port buffers
# Every switching port gets a buffer of its own, so that its flip-flop or
# gate never sees the outside load directly. Later repairs would remove some
# of them for speed, so they are kept out of reach. At the top, repair also
# put buffers on the ports' own nets, away from the pins, so those nets are
# kept out of reach there too.
proc buffer_and_keep_ports {keep_nets} {
  buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
  set buffers {}
  foreach inst [$::block getInsts] {
    if {[regexp {^(input|output)[0-9]+$} [$inst getName]]} {
      $inst setDoNotTouch 1
      lappend buffers $inst
    }
  }
  foreach inst [expr {$keep_nets ? $buffers : {}}] {
    foreach member [$inst getITerms] {
      set net [$member getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [llength [$net getBTerms]]} {
        $net setDoNotTouch 1
      }
    }
  }
  return $buffers
}

# Where a cell may stand next to a port pin: the core edge nearest the pin
proc beside_pin {term master} {
  set core [$::block getCoreArea]
  set box [$term getBBox]
  set x [expr {([$box xMin] + [$box xMax] - [$master getWidth]) / 2}]
  set y [expr {([$box yMin] + [$box yMax] - [$master getHeight]) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  list $x $y
}

# A free legal spot for a cell near (x, y), in rows that stand within 20 um,
# around the fixed cells and the cells already taken by this procedure
proc take_spot {inst x y} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set dbu [$::block getDbUnitsPerMicron]
  set reach [expr {20 * $dbu}]
  if {![info exists ::spot_taken]} {
    set ::spot_taken {}
    foreach other [$::block getInsts] {
      if {[$other isFixed] && ![[$other getMaster] isBlock]} {
        set box [$other getBBox]
        dict lappend ::spot_taken [$box yMin] [list [$box xMin] [$box xMax]]
      }
    }
  }
  set best ""
  set best_cost 1e30
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set dy [expr {abs([$box yMin] - $y)}]
    if {$dy > $reach || $dy >= $best_cost} continue
    set site [[$row getSite] getWidth]
    set start [expr {[$box xMin] + max(0, round(double($x - [$box xMin]) / $site)) * $site}]
    set taken [expr {[dict exists $::spot_taken [$box yMin]] ? [dict get $::spot_taken [$box yMin]] : {}}]
    for {set step 0} {$step * $site <= $reach} {incr step} {
      set free 0
      foreach left [list [expr {$start - $step * $site}] [expr {$start + $step * $site}]] {
        if {$left < [$box xMin] || $left + $width > [$box xMax]} continue
        set free 1
        foreach span $taken {
          if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} { set free 0; break }
        }
        if {$free} break
      }
      if {$free} {
        set cost [expr {$dy + abs($left - $x)}]
        if {$cost < $best_cost} {
          set best [list $left [$box yMin] [$row getOrient]]
          set best_cost $cost
        }
        break
      }
    }
  }
  if {$best eq ""} {
    error "no free spot within 20 um of ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) for [$inst getName]"
  }
  lassign $best left bottom orient
  $inst setOrient $orient
  $inst setLocation $left $bottom
  $inst setPlacementStatus LOCKED
  dict lappend ::spot_taken $bottom [list $left [expr {$left + $width}]]
}

# Ports of the top
# Each port's buffer stands at its pin, so that the pin sees only its own few
# microns of wire, which the block's timing view holds as a pin capacitance.
# The south ports' buffers stand at the foot of the channel between the south
# engines and drive the run of about 100 um up the channel, so they are
# BUFx4. They are placed and locked before global placement, which then
# places the logic around them.
if {$level eq "rve_top"} {
  set port_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set core_bottom [[$block getCoreArea] yMin]
  set port_buffers [buffer_and_keep_ports 1]
  foreach inst $port_buffers {
    set term ""
    foreach member [$inst getITerms] {
      set net [$member getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [llength [$net getBTerms]]} {
        set term [lindex [$net getBTerms] 0]
      }
    }
    if {[[$term getBBox] yMin] <= $core_bottom} {
      $inst setDoNotTouch 0
      $inst swapMaster $port_master
      $inst setDoNotTouch 1
    }
    take_spot $inst {*}[beside_pin $term [$inst getMaster]]
  }

  # The asynchronous resets climb the channel from their port buffers through
  # a repeater every 32 um, so that no stretch of them is long enough for
  # switching neighbours to move it far. The chain is built from the spine
  # downwards: each buffer takes over all loads of the net before it.
  set dbu [$block getDbUnitsPerMicron]
  set repeaters {}
  foreach reset {rst_n hresetn} {
    set term [$block findBTerm $reset]
    lassign [beside_pin $term $port_master] x
    set port_buffer [[lindex [[$block findNet $reset] getITerms] 0] getInst]
    $port_buffer setDoNotTouch 0
    foreach y {96.0 64.0 32.0} {
      set net [[$port_buffer findITerm Y] getNet]
      set inst [sta::sta_to_db_inst [insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_L \
        -location [list [expr {$x / double($dbu)}] $y] -buffer_name ${reset}_repeat -net_name ${reset}_repeat]]
      take_spot $inst $x [expr {round($y * $dbu)}]
      lappend repeaters $inst
    }
    $port_buffer setDoNotTouch 1
  }
  foreach inst $repeaters {
    $inst setDoNotTouch 1
    lappend port_buffers $inst
  }

  # The channel is kept for the ports' buffers, the repeaters that repair
  # puts on their nets and the clock and reset trunks: a soft blockage keeps
  # global placement out. Left free, it drew AHB registers down the channel
  # after their port buffers, and their clock arrived 220 ps after the others.
  set blockage [odb::dbBlockage_create $block [$die xMin] [$die yMin] [$die xMax] $spine_bottom]
  $blockage setSoft
  puts "ports: [llength $port_buffers] buffers locked at their pins, soft blockage up to [expr {$spine_bottom / double($dbu)}] um"

  # First loads of the AHB ports
  # The gates that the AHB inputs reach first and the registers that drive
  # the AHB outputs join the south crossbar zone, which spans the channel's
  # mouth, so that every AHB net climbs the channel and ends there rather
  # than turning along the spine. A zone of their own inside that one took
  # its rows from the crossbar registers, and legalisation failed.
  foreach term [$block getBTerms] {
    if {![regexp {^h(sel|addr|trans|write|size|wdata|ready|readyout|resp|rdata)} [$term getName]]} continue
    set members [[$term getNet] getITerms]
    if {![llength $members]} continue
    set port_buffer [[lindex $members 0] getInst]
    if {[$term getIoType] eq "INPUT"} {
      foreach member [[[$port_buffer findITerm Y] getNet] getITerms] {
        if {[$member isInputSignal]} { $south addInst [$member getInst] }
      }
    } else {
      set driver [[[$port_buffer findITerm A] getNet] getFirstOutput]
      if {$driver ne "NULL"} { $south addInst [$driver getInst] }
    }
  }
  puts "south zone with the AHB ports' first loads: [llength [$south getRegionInsts]] cells"
}

global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Scan chains
if {$level eq "rve_engine"} {
  scan_stitch [list clk [list scan_in\[0\] scan_out\[0\] scan_in\[1\] scan_out\[1\] \
    scan_in\[2\] scan_out\[2\] scan_in\[3\] scan_out\[3\]]]
} else {
  scan_stitch [list \
    clk [list scan_in\[16\] scan_out\[16\] scan_in\[17\] scan_out\[17\] scan_in\[18\] scan_out\[18\]] \
    hclk [list scan_in\[19\] scan_out\[19\]]]

  # The top's own scan inputs reach their chains only now, after the other
  # ports got their buffers, so each gets its buffer here, at its pin. Left
  # without one, a pin drove 800 ohm of wire into the spine, whose slew the
  # top's view read 6.5 ps short of flat timing (record view_boundary).
  foreach index {16 17 18 19} {
    set term [$block findBTerm scan_in\[$index\]]
    set inst [sta::sta_to_db_inst [insert_buffer -net [[$term getNet] getName] -buffer_cell BUFx4_ASAP7_75t_L \
      -buffer_name scan_in_port -net_name scan_in_port]]
    take_spot $inst {*}[beside_pin $term [$inst getMaster]]
    $inst setDoNotTouch 1
  }
}

# The engine's port buffers are placed with the logic, after global placement.
if {$level ne "rve_top"} {
  buffer_and_keep_ports 0
}

estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

source flow/stage_checks.tcl

report_worst_slack -max -digits 1 > $build/place.slack.rpt
report_tns -digits 1 >> $build/place.slack.rpt
report_worst_slack -min -digits 1 >> $build/place.slack.rpt
report_checks -path_delay max -group_path_count 5 -format full -digits 1 > $build/place.paths.rpt
report_design_area >> $build/place.slack.rpt

save_stage place
