# Margins, drivers and loads shared by every level and mode (ps, fF)

# Clock uncertainty
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros ship a typical view only, so they get twice the derate.
foreach memory {fakeram_256x128 fakeregfile_64x64} {
  set typical_only [get_lib_cells -quiet */$memory]
  if {[llength $typical_only]} {
    set_timing_derate -early 0.90 -cell_delay $typical_only
    set_timing_derate -late 1.10 -cell_delay $typical_only
  }
}

# Port drivers and loads
# Timing views of a partition are written with ::skip_port_drivers set, because
# the view would otherwise count the driver of its clock port into every arc.
if {![info exists ::skip_port_drivers] || !$::skip_port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Port budgets count from the registers' mean clock arrival once the tree is built
source /opt/signoff/sdc.tcl
