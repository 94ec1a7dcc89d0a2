# Engine partition, drawn as u_engine0 (R0): rule macros at the west end,
# comparator array in the middle, ports on the south edge towards the east.

set macro_halo $engine_macro_halo
set tap_halo $macro_halo

# Cell and macro area of the netlist
# Scan flops are a quarter wider than the plain ones they replace.
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
  if {[string match DFFHQN* [$master getName]]} {
    set cell_area [expr {$cell_area * 1.25}]
  }
  set area [expr {$area + $cell_area}]
}
# The outline was frozen with the RTL, sized at 48% for the netlist of that
# time. A later netlist keeps it and only reports its own share.
set rows [expr {round($engine_core_height / $row_height)}]
set sites $engine_core_sites
initialize_floorplan -site asap7sc7p5t -rows $rows -sites $sites -core_space $engine_core_margin
source $platform/openRoad/make_tracks.tcl
align_routing_tracks
set share [expr {100.0 * $area / ($sites * $site_width * $rows * $row_height)}]
puts [format "engine core: %.3f x %.3f um, %.1f%% for %.1f um2 of cells and macros" \
  [expr {$sites * $site_width}] [expr {$rows * $row_height}] $share $area]

set core [$block getCoreArea]
set core_left [micron [$core xMin]]
set core_right [micron [$core xMax]]
set core_top [micron [$core yMax]]

# Rule macros
# Two facing pairs flush with the north and west core edges; each pair
# shares one pin channel, and the backs of the pairs abut.
set rams [masters_matching fakeram*]
set x $core_left
foreach ram $rams orientation {MY R0 MY R0} {
  set master [$ram getMaster]
  set width [micron [$master getWidth]]
  set height [micron [$master getHeight]]
  set y [expr {$core_top - $height}]
  place_macro -macro_name [$ram getName] -location [list $x $y] -orientation $orientation
  $ram setPlacementStatus FIRM
  set x [expr {$x + $width + ($orientation eq "MY" ? $engine_macro_channel : 0.0)}]
}

# Ports on the south edge, towards the block's centre line
set width [expr {$core_right - $core_left}]
set pin_left [expr {$core_left + [lindex $engine_pin_span 0] * $width}]
set pin_right [expr {$core_left + [lindex $engine_pin_span 1] * $width}]
set ports {}
foreach term [$block getBTerms] {
  if {[[$term getNet] getSigType] ni {POWER GROUND}} { lappend ports [$term getName] }
}
set_io_pin_constraint -pin_names $ports -region bottom:$pin_left-$pin_right
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
