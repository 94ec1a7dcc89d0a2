# Power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

if {$level eq "rve_engine"} {

  # Engine: rails, M5/M6 mesh over the array, M7 straps as the supply pins
  define_pdn_grid -name core -pins M7
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  # The default via array between M6 and M7 breaks the V6 spacing rule.
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

} else {

  # Top: rails and M5/M6/M7 straps over its own logic
  define_pdn_grid -name core -pins {M9}
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0

  # M8 and M9 under the bump array
  # Each bump column gets one VDD and one VSS strap on M9 under its pad, and
  # M8 runs at the same pitch, so every bump feeds a strap of its own net.
  set strap_pair [expr {$bump_pad / 4.0}]
  set strap_offset [expr {$bump_pitch / 2.0 - $strap_pair}]
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing [expr {2 * $strap_pair - 1.6}] \
    -pitch $bump_pitch -offset $strap_offset
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing [expr {2 * $strap_pair - 1.6}] \
    -pitch $bump_pitch -offset $strap_offset
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid core -layers {M7 M8}
  # Without a wider cut pitch the M8/M9 via arrays fail the GDS wire check.
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

  # Engines meet M8 with their M7 straps
  define_pdn_grid -name engines -macro -cells rve_engine -halo {1.0 1.0 1.0 1.0}
  add_pdn_connect -grid engines -layers {M7 M8}
}

# SRAM macros: their M4 supply stripes meet the M5 straps
define_pdn_grid -name memories -macro -cells {fakeram_256x128 fakeregfile_64x64} \
  -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# Supply bumps
# One bump per array site, VDD and VSS in a checkerboard, each fed to the M9
# strap of its own net under the pad. The list is written for sign-off's
# power sources.
if {$level eq "rve_top"} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set straps {VDD {} VSS {}}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
        dict lappend straps $net_name [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
      }
    }
  }
  set vdd_columns [lsort -real -unique [dict get $straps VDD]]
  set vss_columns [lsort -real -unique [dict get $straps VSS]]
  set die [$block getDieArea]
  set rows [expr {int(([$die dy] / double($dbu)) / $bump_pitch)}]
  set bumps {}
  foreach vdd_x $vdd_columns vss_x $vss_columns column [lsearch -all $vdd_columns *] {
    if {$vdd_x eq "" || $vss_x eq ""} continue
    for {set row 0} {$row < $rows} {incr row} {
      set y [expr {($row + 0.5) * $bump_pitch}]
      if {($row + $column) % 2 == 0} {
        dict lappend bumps VDD [format {["M9", %.3f, %.3f]} $vdd_x $y]
      } else {
        dict lappend bumps VSS [format {["M9", %.3f, %.3f]} $vss_x $y]
      }
    }
  }
  set file [open $build/bumps.toml w]
  puts $file "\[power\]"
  foreach net_name {VDD VSS} {
    puts $file "sources.$net_name = \[[join [dict get $bumps $net_name] {, }]\]"
  }
  close $file
}
