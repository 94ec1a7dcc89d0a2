# laypnr ends a run by the checks named here. Hold and the clock limits wait
# for the clock tree, so the floorplan, placement and check runs end on
# placement, the grid and their own checks. Setup and hold are left to
# sign-off, so that every stage writes its database however far timing is.
switch -- $::env(STAGE) {
  floorplan { check_run {power_grid} }
  place { check_run {placement power_grid} }
  check { check_run {placement} }
  cts { check_run {placement power_grid clocked} }
  route { check_run {placement power_grid routed clocked} }
  final { check_run {placement power_grid routed route_violations clocked} }
  default { check_run }
}
