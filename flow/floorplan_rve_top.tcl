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

# Standard cells live in the spine, and in a port strip below it: the
# channel between the south engines and the edge under the south pins. The
# south ports' buffers and the first repeaters of their nets stand there, so
# that no port or reset drives the 120 um up the channel itself.
set channel_left [expr {$top_edge_margin + $engine_width + $macro_halo}]
set channel_right [expr {$top_edge_margin + $engine_width + $top_pair_gap - $macro_halo}]
set strip_left [expr {$die_width / 2.0 - $top_port_strip / 2.0}]
set strip_right [expr {$die_width / 2.0 + $top_port_strip / 2.0}]
set strip_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set bottom [micron [$box yMin]]
  set top [micron [$box yMax]]
  if {$bottom >= $spine_bottom + $macro_halo && $top <= $spine_top - $macro_halo} continue
  if {$top <= $spine_bottom - $macro_halo} {
    if {$top <= $top_edge_margin - $macro_halo} {
      lassign [list $strip_left $strip_right] left right
    } else {
      lassign [list $channel_left $channel_right] left right
    }
    set origin [micron [$box xMin]]
    set first [expr {int(ceil(($left - $origin) / $site_width))}]
    set sites [expr {int(floor(($right - $origin) / $site_width)) - $first}]
    odb::dbRow_create $block [$row getName]_port [$row getSite] \
      [expr {[$box xMin] + round($first * $site_width * $dbu)}] [$box yMin] \
      [$row getOrient] [$row getDirection] $sites [$row getSpacing]
    incr strip_rows
  }
  odb::dbRow_destroy $row
}
puts "top port strip: $strip_rows rows"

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

# Pins: ingress west and verdicts east along the spine, the rest south at the channel
set_io_pin_constraint -pin_names [get_ports pf_*] -region left:$spine_bottom-$spine_top
set_io_pin_constraint -pin_names [get_ports vd_*] -region right:$spine_bottom-$spine_top
# The clocks and the asynchronous resets enter at the foot of the channel
# between the south engines, which they climb with their repeaters.
set channel_ports {clk hclk rst_n hresetn}
set_io_pin_constraint -pin_names $channel_ports -region bottom:[expr {$centre - 3.0}]-[expr {$centre + 3.0}]
set south_ports {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[string match pf_* $name] || [string match vd_* $name] || $name in $channel_ports} continue
  if {[[$term getNet] getSigType] in {POWER GROUND}} continue
  lappend south_ports $name
}
set_io_pin_constraint -pin_names $south_ports \
  -region bottom:[expr {$centre - 30.0}]-[expr {$centre + 30.0}]
place_pins -hor_layers {M4 M6} -ver_layers {M3 M5} -min_distance 2 -min_distance_in_tracks
