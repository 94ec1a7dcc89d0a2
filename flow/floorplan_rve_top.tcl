# Top level: engines in mirrored pairs north and south of the spine, the
# payload banks in two groups either side of the centre line, the queue by
# the ingress at the west end.

set macro_halo $top_macro_halo

# Die from the engine outline, 3:2
set engines [masters_matching rve_engine]
set engine_master [[lindex $engines 0] getMaster]
set engine_width [micron [$engine_master getWidth]]
set engine_height [micron [$engine_master getHeight]]
set die_width [expr {2 * $engine_width + 2 * $top_edge_margin + $top_pair_gap}]
set die_height [expr {$die_width * 2.0 / 3.0}]
set die_width [expr {round($die_width / $site_width) * $site_width}]
set die_height [expr {round($die_height / $row_height) * $row_height}]
set spine_bottom [expr {$top_edge_margin + $engine_height}]
set spine_top [expr {$die_height - $top_edge_margin - $engine_height}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 1.08 1.08 [expr {$die_width - 1.08}] [expr {$die_height - 1.08}]]
source $platform/openRoad/make_tracks.tcl
align_routing_tracks
puts "top die: $die_width x $die_height um, spine [expr {$spine_top - $spine_bottom}] um tall"

# place_macro puts the pins of mirrored copies on the routing tracks, which
# the detailed router needs to reach them.
proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Engines: u_engine0 NW R0, u_engine1 NE MY, u_engine2 SW MX, u_engine3 SE R180
set west $top_edge_margin
set east [expr {$top_edge_margin + $engine_width + $top_pair_gap}]
set north $spine_top
set south $top_edge_margin
foreach engine $engines x [list $west $east $west $east] y [list $north $north $south $south] \
    orientation {R0 MY MX R180} {
  place_fixed $engine $x $y $orientation
}

# Payload banks
# Four a side of the centre line, each pair facing across its pin channel;
# the gap between the groups lines up with the engine channels.
set banks [masters_matching fakeram*]
set bank_master [[lindex $banks 0] getMaster]
# The backs of a group's pairs abut exactly: rounded up to the site, they
# stood 20 nm apart and broke the M4 spacing between the two macros.
set bank_width [micron [$bank_master getWidth]]
set bank_height [micron [$bank_master getHeight]]
set group_width [expr {4 * $bank_width + 2 * $top_bank_channel}]
set centre [expr {$die_width / 2.0}]
set bank_y [expr {round((($spine_bottom + $spine_top - $bank_height) / 2.0) / $row_height) * $row_height}]
set x [expr {round(($centre - $top_bank_group_gap / 2.0 - $group_width) / $site_width) * $site_width}]
foreach bank $banks orientation {MY R0 MY R0 MY R0 MY R0} index {0 1 2 3 4 5 6 7} {
  if {$index == 4} { set x [expr {round(($centre + $top_bank_group_gap / 2.0) / $site_width) * $site_width}] }
  place_fixed $bank $x $bank_y $orientation
  set x [expr {$x + $bank_width + ($orientation eq "MY" ? $top_bank_channel : 0.0)}]
}

# Candidate queue by the ingress, pins towards the west pins
set queue [lindex [masters_matching fakeregfile*] 0]
set queue_height [micron [[$queue getMaster] getHeight]]
set queue_y [expr {round((($spine_bottom + $spine_top - $queue_height) / 2.0) / $row_height) * $row_height}]
place_fixed $queue 20.0 $queue_y R0

# Rows
# Standard cells live in the spine and in the channel between the south
# engines, which the south ports' wires climb. The channel's rows hold the
# port buffers, the repeaters of the south nets and the clock and reset
# trunks. The engines' abstract blocks M1 to M7 up to their outline, and the
# engine keeps its own 1.08 um core margin inside it, so the channel's rows
# and rails stop only half a micron short of it, which clears the rails' end
# spacing. The rows stop the full halo short of the banks, the queue and the
# engines' port edges, as the memories' grids do. The rows are cut here, so
# the tap cells cut nothing more.
set core_left [micron [[$block getCoreArea] xMin]]
set core_right [micron [[$block getCoreArea] xMax]]
set channel_left [expr {[micron [[[lindex $engines 2] getBBox] xMax]] + $top_channel_halo}]
set channel_right [expr {[micron [[[lindex $engines 3] getBBox] xMin]] - $top_channel_halo}]
set keep_out {}
foreach inst [concat $banks [list $queue]] {
  set box [$inst getBBox]
  lappend keep_out [list [expr {[micron [$box xMin]] - $macro_halo}] [expr {[micron [$box yMin]] - $macro_halo}] \
    [expr {[micron [$box xMax]] + $macro_halo}] [expr {[micron [$box yMax]] + $macro_halo}]]
}
set channel_rows 0
set spine_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set bottom [micron [$box yMin]]
  set top [micron [$box yMax]]
  set pieces {}
  if {$top <= $spine_bottom + $macro_halo} {
    lappend pieces [list $channel_left $channel_right]
    incr channel_rows
  } elseif {$bottom >= $spine_bottom + $macro_halo && $top <= $spine_top - $macro_halo} {
    set pieces [list [list $core_left $core_right]]
    foreach box_out $keep_out {
      lassign $box_out out_left out_bottom out_right out_top
      if {$top <= $out_bottom || $bottom >= $out_top} continue
      set cut {}
      foreach piece $pieces {
        lassign $piece left right
        if {$out_left > $left} { lappend cut [list $left [expr {min($right, $out_left)}]] }
        if {$out_right < $right} { lappend cut [list [expr {max($left, $out_right)}] $right] }
      }
      set pieces $cut
    }
    incr spine_rows
  }
  set origin [micron [$box xMin]]
  foreach piece $pieces {
    lassign $piece left right
    set first [expr {int(ceil(($left - $origin) / $site_width - 1e-6))}]
    set sites [expr {int(floor(($right - $origin) / $site_width + 1e-6)) - $first}]
    if {$sites * $site_width < 1.0} continue
    odb::dbRow_create $block [$row getName]_[incr row_pieces] [$row getSite] \
      [expr {[$box xMin] + round($first * $site_width * $dbu)}] [$box yMin] \
      [$row getOrient] [$row getDirection] $sites [$row getSpacing]
  }
  odb::dbRow_destroy $row
}
set tap_halo 0.0
puts [format "top rows: %d in the spine, %d in the channel, %.2f um wide" $spine_rows $channel_rows \
  [expr {$channel_right - $channel_left}]]

# Pins
# Ingress west and verdicts east along the spine. Every south port stands at
# the foot of the channel between the south engines, on the vertical layers,
# so that its wire climbs the channel straight to the spine and never runs
# under an engine. The clocks and the asynchronous resets take the middle of
# the foot, which their trunks climb with their repeaters.
set_io_pin_constraint -pin_names [get_ports pf_*] -region left:$spine_bottom-$spine_top
set_io_pin_constraint -pin_names [get_ports vd_*] -region right:$spine_bottom-$spine_top
set channel_ports {clk hclk rst_n hresetn}
set_io_pin_constraint -pin_names $channel_ports -region bottom:[expr {$centre - 1.0}]-[expr {$centre + 1.0}]
set south_ports {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[string match pf_* $name] || [string match vd_* $name] || $name in $channel_ports} continue
  if {[[$term getNet] getSigType] in {POWER GROUND}} continue
  lappend south_ports $name
}
set_io_pin_constraint -pin_names $south_ports -region bottom:$channel_left-$channel_right
place_pins -hor_layers {M4 M6} -ver_layers {M3 M5 M7} -min_distance 2 -min_distance_in_tracks
