# Spoils a placed level for the floorplan check: one macro is turned R90 and
# the first scan chain loses its scan output.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    break
  }
}
[$block findBTerm {scan_out[0]}] disconnect
