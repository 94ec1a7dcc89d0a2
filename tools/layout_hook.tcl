# laypnr ends a run by the checks named here. Hold and the clock limits wait
# for the clock tree, so the floorplan, placement and check runs end on
# placement, the grid and their own checks. Setup and hold are left to
# sign-off, so that every stage writes its database however far timing is.
# The kit's LEF has no antenna rules (ANT-9700) and density rules that the
# router does not take on (DRT-9890); density is left to the deck after fill.
# From the clock tree on, SS and FF are loaded together, and the closing
# checks report on the first (STA-1556), which is SS. In shift mode the
# engines' scan enables are tied by case analysis (STA-3793).
switch -- $::env(STAGE) {
  floorplan { check_run {power_grid} }
  place { check_run {placement power_grid} }
  check { check_run {placement} }
  cts { check_run -allow {STA-1556} {placement power_grid clocked} }
  route { check_run -allow {ANT-9700 DRT-9890 STA-1556} {placement power_grid routed clocked} }
  eco { check_run -allow {ANT-9700 DRT-9890 STA-1556 STA-3793} {placement power_grid routed route_violations clocked} }
  final { check_run -allow {ANT-9700 DRT-9890 STA-1556} {placement power_grid routed route_violations clocked} }
  views {
    # The top's crossing bounds are exceptions that a timing model cannot
    # hold (LPN-0006); its view is the tighter for it.
    check_run -allow {LPN-0006}
  }
  default { check_run }
}

# Steps that the flow's stages call by these names, done with laypnr's own
# commands. Another tool set gives its own versions here.

# Tracks on the cells' grid
proc align_routing_tracks {} {
  align_tracks
}

# Opens, shorts and dangling wires of the routed design
proc check_routed_wiring {} {
  check_wiring
}

# Limit repair that also buffers the nets behind ports under case analysis.
# test_mode is constant in both modes, but its net still crosses the spine
# and has to meet the slew and length limits.
proc repair_design_with_case_ports {args} {
  repair_design {*}$args -case_ports
}

# Repair on extracted routed wires, rerouting what it changes. Limit repair
# is off: it buffers thousands of nets for the router's own crosstalk
# estimate over the engines, which no sign-off limit asks for. -all_gains
# routes a round for any gain: without it, a top that came out of routing
# 182 ps short with the crosstalk terms got no setup round at all, since the
# repair judged the miss too far for new wires to pay.
proc repair_on_routed_wires {hold_margin setup_margin rules} {
  repair_routed_timing -hold_margin $hold_margin -setup_margin $setup_margin -skip_design -all_gains \
    -extract_args [list -ext_model_file $rules -exact]
}

# Limit repair on extracted routed wires, timed without the coupling terms,
# so that it mends the slew and load that sign-off's electrical check reads
# and not the router's crosstalk estimate. It routes only what it changes,
# and makes no setup or hold round where those are met.
proc repair_limits_on_routed_wires {rules} {
  repair_routed_timing -rounds 2 -skip_hold -design_args {-slew_margin 5 -cap_margin 5} \
    -extract_args [list -ext_model_file $rules -exact]
}

# Timing with the router's crosstalk estimate: its coupling terms alone,
# without the fitted sign-off terms. The setting is kept in the database, so
# it is taken off again before a stage saves.
proc time_with_crosstalk_terms {} {
  set_signoff_aim
  set_signoff_parts -fitted_terms 0 -crosstalk_terms 1
}

proc time_without_crosstalk_terms {} {
  set_signoff_aim -off
  set_signoff_parts -reset
}

# Timing with each input of a gate switching on its own, as sign-off times
# them. By default the router times tied inputs as switching together, which
# made the partition views' hold checks 5 to 7 ps tighter than flat timing
# (record view_boundary).
proc time_inputs_separately {} {
  set_joint_inputs 0
}

# Timing on the routed wires, extracted with the kit's rules and handed to
# the timer, for steps that judge slews or slack before the routed repair
proc time_on_extracted_wires {rules} {
  extract_parasitics -ext_model_file $rules -exact -for_timing
}
