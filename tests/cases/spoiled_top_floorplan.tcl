# Spoils the top's placement for the floorplan check: the register that
# drives u_engine1's pbr_rsp_data[0] is moved to the west end of the spine.
set net [[[$block findInst u_engine1] findITerm {pbr_rsp_data[0]}] getNet]
while {![[[[$net getFirstOutput] getInst] getMaster] isSequential]} {
  set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
}
set register [[$net getFirstOutput] getInst]
set die [$block getDieArea]
$register setLocation [expr {[$die xMin] + 60 * $dbu}] [expr {([$die yMin] + [$die yMax]) / 2}]
puts "spoiled: [$register getName] moved to the west end of the spine"
