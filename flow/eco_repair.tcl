# ECO repair in one mode, on the extracted routed wires, of the patch's own
# cells and nets alone

source flow/common.tcl

set mode $::env(MODE)
set from $::env(ECO_FROM)
read_db $build/$from.odb
set ::clock_tree_built 1
read_level_sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_level_layers_and_cells

proc read_names {path} {
  set file [open $path]
  set names [lsearch -all -inline -not -exact [split [read $file] \n] ""]
  close $file
  return $names
}

proc net_pins {net} {
  set pins [lmap term [$net getITerms] { list [[$term getInst] getName] [[$term getMTerm] getName] }]
  lsort [concat $pins [lmap term [$net getBTerms] { $term getName }]]
}

# The cells and nets of the patch so far, from the stage named by ECO_LISTS
set lists $build/$::env(ECO_LISTS)
set free_cells {}
foreach name [read_names $lists.cells] { dict set free_cells [$block findInst $name] 1 }
set free_nets {}
foreach name [read_names $lists.nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} { dict set free_nets $net 1 }
}

# Room
# The rows are full of fillers. Those within reach of the patch's cells and
# of the pins on its nets are taken out, so that repair can put buffers
# there; the final stage fills the rest again, under the same names where a
# filler comes back in its place. Clock and wide nets would free whole areas
# for nothing, since repair leaves clocks alone.
set reach [expr {5 * $dbu}]
set tile [expr {5 * $dbu}]
set fanout_limit 24
set tiles {}
foreach net [dict keys $free_nets] {
  if {[$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > $fanout_limit} continue
  foreach term [$net getITerms] {
    set box [[$term getInst] getBBox]
    for {set i [expr {([$box xMin] - $reach) / $tile}]} {$i <= ([$box xMax] + $reach) / $tile} {incr i} {
      for {set j [expr {([$box yMin] - $reach) / $tile}]} {$j <= ([$box yMax] + $reach) / $tile} {incr j} { dict set tiles $i,$j 1 }
    }
  }
}
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  lassign [$inst getLocation] x y
  if {[dict exists $tiles [expr {$x / $tile}],[expr {$y / $tile}]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "eco: $removed fillers taken out for room"

# Every other cell and net is kept as it stands: locked in place and out of
# reach of repair. Their own settings come back before the database is saved.
set held_cells {}
set statuses {}
foreach inst [$block getInsts] {
  if {[dict exists $free_cells $inst]} continue
  dict set statuses $inst [list [$inst getPlacementStatus] [$inst isDoNotTouch]]
  $inst setPlacementStatus LOCKED
  $inst setDoNotTouch 1
}
set net_settings {}
set start_pins {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set start_pins [$net getName] [net_pins $net]
  if {[dict exists $free_nets $net]} continue
  dict set net_settings $net [$net isDoNotTouch]
  $net setDoNotTouch 1
}

# Repair
# As in the release's ECO rounds: slew and load limits in the functional
# mode, then timing with the router's crosstalk estimate and a setup margin
# of 5 ps. The hold margin is 3 ps, since that estimate already holds what
# switching neighbours take: at 10 ps, 24 of 26 ends met hold and got 29
# buffers for the margin alone. The repair times the extracted wires
# and routes nothing: its nets get global routes here and detailed routes
# with every other net held.
set cells_before {}
foreach inst [dict keys $free_cells] {
  dict set cells_before $inst [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}
time_on_extracted_wires $platform/rcx_patterns.rules
global_route -start_incremental
if {$mode eq "func"} {
  repair_patch_limits
}
time_with_crosstalk_terms
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 3
time_without_crosstalk_terms
detailed_placement

# Nets whose pins changed, moved or took another size lose their wires.
set changed {}
dict for {inst before} $cells_before {
  if {$before ne [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]} { dict set changed $inst 1 }
}
set routed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set moved 0
  foreach term [$net getITerms] {
    if {[dict exists $changed [$term getInst]]} { set moved 1 }
  }
  if {!$moved && [dict exists $start_pins $name] && [dict get $start_pins $name] eq [net_pins $net]} continue
  lappend routed $name
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [dict size $changed] cells of the patch moved or resized, [llength $routed] nets to route"
global_route -end_incremental

dict for {inst setting} $statuses {
  lassign $setting status keep
  $inst setPlacementStatus $status
  $inst setDoNotTouch $keep
}
dict for {net keep} $net_settings { $net setDoNotTouch $keep }

# Cells and nets of the patch so far
set added 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER" || [dict exists $statuses $inst] || [dict exists $free_cells $inst]} continue
  dict set free_cells $inst 1
  incr added
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} { dict set free_nets $net 1 }
}
puts "eco: repair added $added cells"
set out [open $build/eco_$mode.added w]
puts $out $added
close $out
set out [open $build/eco_$mode.cells w]
puts $out [join [lsort [lmap inst [dict keys $free_cells] { $inst getName }]] \n]
close $out
set out [open $build/eco_$mode.nets w]
puts $out [join [lsort [lmap net [dict keys $free_nets] { $net getName }]] \n]
close $out

set out [open $build/eco_$mode.routed w]
puts $out [join [lsort $routed] \n]
close $out
check_placement -verbose
save_stage eco_${mode}_placed
