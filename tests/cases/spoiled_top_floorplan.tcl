# Spoils the top's placement for the floorplan check: the register that
# drives u_engine1's pbr_rsp_data[0] is moved to the west end of the spine,
# the pin of hwdata[0] goes under u_engine2, and the AHB slave's hresp
# register moves into the channel.
set net [[[$block findInst u_engine1] findITerm {pbr_rsp_data[0]}] getNet]
while {![[[[$net getFirstOutput] getInst] getMaster] isSequential]} {
  set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
}
set register [[$net getFirstOutput] getInst]
set die [$block getDieArea]
$register setLocation [expr {[$die xMin] + 60 * $dbu}] [expr {([$die yMin] + [$die yMax]) / 2}]
puts "spoiled: [$register getName] moved to the west end of the spine"

set pin [lindex [[$block findBTerm {hwdata[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
odb::dbBox_destroy $box
set shift [expr {100 * $dbu}]
odb::dbBox_create $pin $layer [expr {$left - $shift}] $bottom [expr {$right - $shift}] $top
puts "spoiled: hwdata\[0\] moved 100 um west, under u_engine2"

set register [$block findInst {u_ahb_slave.hresp$_DFFE_PP_}]
set foot [[$block findInst u_engine2] getBBox]
$register setLocation [expr {[$foot xMax] + 2 * $dbu}] [expr {[$foot yMin] + 40 * $dbu}]
puts "spoiled: [$register getName] moved into the channel"
