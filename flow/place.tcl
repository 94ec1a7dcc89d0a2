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
  set north [odb::dbRegion_create $block crossbar_north]
  $north setRegionType INCLUSIVE
  odb::dbBox_create $north $zone_left $bank_top $zone_right [$die yMax]
  set south [odb::dbRegion_create $block crossbar_south]
  $south setRegionType INCLUSIVE
  odb::dbBox_create $south $zone_left [$die yMin] $zone_right $bank_bottom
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

global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Scan chains
if {$level eq "rve_engine"} {
  scan_stitch [list clk [list scan_in\[0\] scan_out\[0\] scan_in\[1\] scan_out\[1\] \
    scan_in\[2\] scan_out\[2\] scan_in\[3\] scan_out\[3\]]]
} else {
  scan_stitch [list \
    clk [list scan_in\[16\] scan_out\[16\] scan_in\[17\] scan_out\[17\] scan_in\[18\] scan_out\[18\]] \
    hclk [list scan_in\[19\] scan_out\[19\]]]
}

# Port buffers
# Every switching port gets a buffer of its own, so that its flip-flop or
# gate never sees the outside load directly. Later repairs would remove some
# of them for speed, so they are kept out of reach.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
foreach inst [$block getInsts] {
  if {[regexp {^(input|output)[0-9]+$} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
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
