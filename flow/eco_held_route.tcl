# Detailed routes of the nets that an ECO stage changed, every other net held
# as it stands: those nets become special, with their shapes as special
# wires, in a scratch session from the stage's DEF. Their wiring is spliced
# back by eco_splice.py. A session from the database crashes on the change.

source flow/common.tcl

read_def $::env(HELD_DEF)
set ::clock_tree_built 1
read_level_sdc
use_extraction_rules $platform/rcx_patterns.rules
set block [ord::get_db_block]
set_level_layers_and_cells

set file [open $::env(HELD_NETS)]
set free {}
foreach name [split [read $file] \n] {
  if {$name ne ""} { dict set free $name 1 }
}
close $file

# Held nets
# A held wire on M1 or M2 can shut in the pins of a changed cell, or break a
# rule beside it. The cells whose pins had no way in on an earlier try, and
# the nets of its remaining violations, are listed in HELD_BLOCKED. Those
# nets, and the nets with such wires over those cells, stay regular with
# their wires: the router keeps them where it can and moves them if needed.
set tile [expr {2 * [$block getDbUnitsPerMicron]}]
set boxes {}
set blocked {}
if {[file exists $::env(HELD_BLOCKED)]} {
  set file [open $::env(HELD_BLOCKED)]
  set blocked [lsort -unique [split [string trim [read $file]] \n]]
  close $file
}
set marks {}
set dbu [$block getDbUnitsPerMicron]
foreach name $blocked {
  if {[string match "box *" $name]} {
    lassign $name - layer left bottom right top
    lappend marks [list $layer {*}[lmap value [list $left $bottom $right $top] { expr {round($value * $dbu)} }]]
    continue
  }
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    if {![$net isSpecial]} { dict set free $name 1 }
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set box [$inst getBBox]
  for {set i [expr {[$box xMin] / $tile}]} {$i <= [$box xMax] / $tile} {incr i} {
    for {set j [expr {[$box yMin] / $tile}]} {$j <= [$box yMax] / $tile} {incr j} {
      dict lappend boxes $i,$j [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

proc over_cells {shape} {
  set x [expr {([$shape xMin] + [$shape xMax]) / 2 / $::tile}]
  set y [expr {([$shape yMin] + [$shape yMax]) / 2 / $::tile}]
  for {set i [expr {[$shape xMin] / $::tile}]} {$i <= [$shape xMax] / $::tile} {incr i} {
    for {set j [expr {[$shape yMin] / $::tile}]} {$j <= [$shape yMax] / $::tile} {incr j} {
      if {![dict exists $::boxes $i,$j]} continue
      foreach box [dict get $::boxes $i,$j] {
        lassign $box left bottom right top
        if {[$shape xMin] < $right && [$shape xMax] > $left && [$shape yMin] < $top && [$shape yMax] > $bottom} { return 1 }
      }
    }
  }
  return 0
}

# A violation against a held wire names no net: the wires at its mark stay
# regular too.
proc at_mark {shape layers} {
  foreach mark $::marks {
    lassign $mark layer left bottom right top
    if {$layer in $layers && [$shape xMin] <= $right && [$shape xMax] >= $left && [$shape yMin] <= $top
        && [$shape yMax] >= $bottom} { return 1 }
  }
  return 0
}

set shape [odb::dbShape]
set freed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $free [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      set low [[$via getBottomLayer] getName]
      set layers [list $low [[$via getTopLayer] getName]]
    } else {
      set low [[$shape getTechLayer] getName]
      set layers [list $low]
    }
    if {($low in {M1 M2} && [over_cells $shape]) || [at_mark $shape $layers]} {
      dict set free [$net getName] 1
      incr freed
      break
    }
  }
}
puts "eco: $freed nets with wires over [llength $blocked] cells without pin access may move"

set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $free [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco: $held nets held, [dict size $free] free"
set out [open $::env(HELD_OUT).nets w]
puts $out [join [lsort [dict keys $free]] \n]
close $out

global_route
# Each try routes with a seed of its own, since a try can end on a few
# violations among the changed nets alone.
route_touched_nets $build/$::env(STAGE).drc.rpt $::env(HELD_TRY)
mend_route_markers
detailed_route -check_only -output_drc $build/$::env(STAGE).drc.rpt
write_def $::env(HELD_OUT)
