# Floorplan stage: die, macros, pins, taps, grid and scan flops

source flow/common.tcl
source flow/settings.tcl

read_verilog $build/synth.v
link_design $level
read_level_sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

proc micron {value} { expr {$value / double($::dbu)} }

proc masters_matching {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} { lappend found $inst }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

source flow/floorplan_$level.tcl

# Taps
# Sign-off allows 30 um from any cell to a tap; rows are cut around the
# macro halos so that every row piece gets its own taps.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $tap_halo -halo_width_y $tap_halo

source flow/scan.tcl
scan_swap

source flow/pdn.tcl

save_stage floorplan
