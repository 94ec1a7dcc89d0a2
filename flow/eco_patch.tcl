# ECO patch on the released top: the gate-level patch, its cells in freed
# filler sites, its flip-flops on the clock, scan enable and a core chain,
# and global routes for every net that it touched

source flow/common.tcl

read_db $::env(ECO_START)
set ::clock_tree_built 1
read_level_sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_level_layers_and_cells
set reports $build/reports
file mkdir $reports

proc micron {value} { format %.3f [expr {$value / double($::dbu)}] }

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_centre {term} {
  set box [$term getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc straight {a b} {
  expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}

proc net_pins {net} {
  set pins [lmap term [$net getITerms] { list [[$term getInst] getName] [[$term getMTerm] getName] }]
  lsort [concat $pins [lmap term [$net getBTerms] { $term getName }]]
}

# Start design
set spacers {}
foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
  if {[$master getType] eq "CORE_SPACER"} { dict set spacers $master 1 }
}
set start_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $spacers [$inst getMaster]]} { dict set start_cells [$inst getName] [$inst getLocation] }
}
set start_pins {}
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set start_pins [$net getName] [net_pins $net] }
}

# The global routes follow every edit from here on.
global_route -start_incremental

# Patch
source $::env(ECO_PATCH)

set new_cells {}
set is_new {}
set new_flops {}
foreach inst [$block getInsts] {
  if {[dict exists $spacers [$inst getMaster]] || [dict exists $start_cells [$inst getName]]} continue
  lappend new_cells $inst
  dict set is_new $inst 1
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} { lappend new_flops $inst }
}
dict for {name location} $start_cells {
  if {[$block findInst $name] eq "NULL"} { error "eco: the patch removed the start cell $name" }
}
if {![llength $new_cells]} { error "eco: the patch added no cells" }
foreach flop $new_flops {
  foreach pin {CLK SE SI} {
    if {[[$flop findITerm $pin] getNet] ne "NULL"} { error "eco: [$flop getName]/$pin is already connected" }
  }
}
puts "eco: [llength $new_cells] new cells, [llength $new_flops] of them scan flip-flops"

# Targets
# Each new cell goes to the centre of the cells that share its signal nets.
# New cells count once they have a target, so chains of new cells settle
# over a few rounds. Clock, scan and wide nets would pull every cell to the
# middle of the die, so they do not count.
set fanout_limit 24
set target {}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $new_cells {
    set points {}
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net isSpecial] || [[$term getMTerm] getName] in {CLK SE SI}} continue
      if {[llength [$net getITerms]] > $fanout_limit} continue
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $inst} continue
        if {[dict exists $start_cells [$cell getName]]} {
          lappend points [centre $cell]
        } elseif {[dict exists $target [$cell getName]]} {
          lappend points [dict get $target [$cell getName]]
        }
      }
      foreach port [$net getBTerms] { lappend points [port_centre $port] }
    }
    if {![llength $points]} continue
    set sum_x 0
    set sum_y 0
    foreach point $points {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    dict set target [$inst getName] [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  }
}
foreach inst $new_cells {
  if {![dict exists $target [$inst getName]]} { error "eco: [$inst getName] shares no signal net with a placed cell" }
}

# Free sites
# The rows are full of fillers, so a new cell takes a run of abutting fillers
# within the search reach of its target. Only the fillers under the cell are
# removed; the rest of a cut filler is filled again with the final stage.
set reach [expr {20 * $dbu}]
set tile [expr {10 * $dbu}]
set tiles {}
dict for {name point} $target {
  lassign $point x y
  for {set i [expr {($x - $reach) / $tile}]} {$i <= ($x + $reach) / $tile} {incr i} {
    for {set j [expr {($y - $reach) / $tile}]} {$j <= ($y + $reach) / $tile} {incr j} { dict set tiles $i,$j 1 }
  }
}
set row_fillers {}
foreach inst [$block getInsts] {
  if {![dict exists $spacers [$inst getMaster]]} continue
  lassign [$inst getLocation] x y
  if {![dict exists $tiles [expr {$x / $tile}],[expr {$y / $tile}]]} continue
  dict lappend row_fillers $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
}
set runs {}
dict for {y fillers} $row_fillers {
  set row_runs {}
  set run {}
  foreach filler [lsort -integer -index 0 $fillers] {
    lassign $filler x end inst
    if {[llength $run] && [lindex $run 1] == $x} {
      lset run 1 $end
      lset run 2 [concat [lindex $run 2] [list $inst]]
    } else {
      if {[llength $run]} { lappend row_runs $run }
      set run [list $x $end [list $inst] [$inst getOrient]]
    }
  }
  lappend row_runs $run
  dict set runs $y $row_runs
}

set site [[[ord::get_db] findMaster FILLERxp5_ASAP7_75t_L] getWidth]

# The legaliser keeps the rows of a placement region for its own cells, so
# runs inside one are left out. Each new cell also gets two sites of room on
# either side, so that the legaliser can shift it where the library wants no
# gap of one site.
set margin [expr {2 * $site}]
set region_boxes {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] { lappend region_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
}
proc in_region {x y width height} {
  foreach box $::region_boxes {
    lassign $box left bottom right top
    if {$x < $right && $x + $width > $left && $y < $top && $y + $height > $bottom} { return 1 }
  }
  return 0
}
set removed {}
set placed_report [open $reports/eco_cells.txt w]
puts $placed_report "# cell master x y target_x target_y (um)"
foreach inst [lsort -command {apply {{a b} { expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]} }}} $new_cells] {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [dict get $target [$inst getName]] target_x target_y
  set best {}
  set best_cost Inf
  dict for {y row_runs} $runs {
    set dy [expr {abs($y + $height / 2 - $target_y)}]
    if {$dy > $reach} continue
    set index 0
    foreach run $row_runs {
      lassign $run start end
      set inner_start [expr {$start + $margin}]
      set inner_end [expr {$end - $margin}]
      if {$inner_end - $inner_start >= $width && ![in_region $start $y [expr {$end - $start}] $height]} {
        set x [expr {$inner_start + round(($target_x - $width / 2 - $inner_start) / double($site)) * $site}]
        set x [expr {min(max($x, $inner_start), $inner_start + (($inner_end - $inner_start - $width) / $site) * $site)}]
        set cost [expr {abs($x + $width / 2 - $target_x) + $dy}]
        if {$cost < $best_cost} {
          set best [list $y $index $x]
          set best_cost $cost
        }
      }
      incr index
    }
  }
  if {![llength $best]} { error "eco: no free sites within [micron $reach] um of the target of [$inst getName]" }
  lassign $best y index x
  set row_runs [dict get $runs $y]
  lassign [lindex $row_runs $index] start end fillers orient
  set kept {}
  foreach filler $fillers {
    lassign [$filler getLocation] filler_x
    if {$filler_x + [[$filler getMaster] getWidth] > $x - $margin && $filler_x < $x + $width + $margin} {
      lappend removed [$filler getName]
      odb::dbInst_destroy $filler
    } else {
      lappend kept $filler
    }
  }
  set left {}
  set right {}
  foreach filler $kept {
    if {[lindex [$filler getLocation] 0] < $x} { lappend left $filler } else { lappend right $filler }
  }
  set pieces {}
  if {$x - $margin > $start} { lappend pieces [list $start [expr {$x - $margin}] $left $orient] }
  if {$x + $width + $margin < $end} { lappend pieces [list [expr {$x + $width + $margin}] $end $right $orient] }
  dict set runs $y [lreplace $row_runs $index $index {*}$pieces]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts $placed_report "[$inst getName] [$master getName] [micron $x] [micron $y] [micron $target_x] [micron $target_y]"
}
close $placed_report
global_connect

# Clock and scan enable
# A port behind a net, through repeaters and, for clocks, clock gates: the
# port's name, whether a gate was passed, and whether the net is inverted.
proc is_repeater {inst} { regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName] }

proc net_source {net} {
  set gated 0
  set inverted 0
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} { return [list [$port getName] $gated $inverted] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gated 1
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $inst]} {
      set inverted [expr {$inverted ^ [string match *INV* [[$inst getMaster] getName]]}]
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return {}
}

proc cached_source {net} {
  if {![dict exists $::sources $net]} { dict set ::sources $net [net_source $net] }
  dict get $::sources $net
}

# Leaves of the core clock that drive flip-flops with no gate on the way, and
# the nets of the scan-enable tree at the core domain's flip-flops
set sources {}
set leaf_sinks {}
set enable_sinks {}
foreach inst [$block getInsts] {
  if {[dict exists $is_new $inst]} continue
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  lassign [cached_source [$clock getNet]] port gated inverted
  if {$port ne "clk"} continue
  if {!$gated && !$inverted} { dict lappend leaf_sinks [$clock getNet] [centre $inst] }
  set enable [$inst findITerm SE]
  if {$enable ne "NULL" && [$enable getNet] ne "NULL" && [cached_source [$enable getNet]] eq {scan_en 0 0}} {
    dict lappend enable_sinks [$enable getNet] [centre $inst]
  }
}
if {![dict size $leaf_sinks] || ![dict size $enable_sinks]} { error "eco: no clock leaf or scan-enable net of clk found" }

proc nearest_net {sinks point} {
  set best ""
  set best_distance Inf
  dict for {net points} $sinks {
    foreach sink $points {
      if {[distance $sink $point] < $best_distance} {
        set best $net
        set best_distance [distance $sink $point]
      }
    }
  }
  return $best
}

set hookups [open $reports/eco_hookups.txt w]
puts $hookups "# flip-flop clock_leaf scan_enable_net"
foreach flop $new_flops {
  set point [centre $flop]
  set leaf [nearest_net $leaf_sinks $point]
  set enable [nearest_net $enable_sinks $point]
  [$flop findITerm CLK] connect $leaf
  [$flop findITerm SE] connect $enable
  puts $hookups "[$flop getName] [$leaf getName] [$enable getName]"
}
close $hookups

# Scan chains
# A chain runs from scan_in to scan_out through repeaters and the SI pins of
# its flip-flops. Each link is kept as the point it leaves, the point of the
# pin or port it reaches, that pin or port, and the net at it. A new
# flip-flop goes into the link of the core chains that it lengthens least,
# measured in straight lines, since in Manhattan distance any flop inside a
# link's box costs nothing. The links into the scan_out ports are left
# alone: each chain keeps its last flip-flop, which the scan stitching chose
# to be no synchronizer stage, and its port path.
proc scan_sinks {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach port [$net getBTerms] {
      if {[string match scan_out* [$port getName]]} { lappend found [list port $port $net] }
    }
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      if {[[$term getMTerm] getName] eq "SI"} {
        lappend found [list pin $term $net]
      } elseif {[is_repeater $inst] && [[$term getMTerm] getName] eq "A"} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc sink_point {kind object} {
  expr {$kind eq "port" ? [port_centre $object] : [centre [$object getInst]]}
}

set core_chains {16 17 18}
set links {}
foreach chain $core_chains {
  set port [$block findBTerm scan_in\[$chain\]]
  set net [$port getNet]
  set from [port_centre $port]
  set chain_links {}
  while {1} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} { error "eco: chain $chain has [llength $sinks] scan loads on [$net getName]" }
    lassign [lindex $sinks 0] kind object sink_net
    lappend chain_links [list $from [sink_point $kind $object] $kind $object $sink_net]
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$chain\]"} { error "eco: chain $chain ends on [$object getName]" }
      break
    }
    set from [centre [$object getInst]]
    set net [[[$object getInst] findITerm QN] getNet]
  }
  dict set links $chain $chain_links
}
set lengths_before [dict map {chain chain_links} $links { expr {[llength $chain_links] - 1} }]

set stitched [open $reports/eco_chains.txt w]
foreach flop $new_flops {
  set point [centre $flop]
  set best {}
  set best_cost Inf
  dict for {chain chain_links} $links {
    set index -1
    foreach link $chain_links {
      incr index
      lassign $link from to kind
      if {$kind eq "port"} continue
      set cost [expr {[straight $from $point] + [straight $point $to] - [straight $from $to]}]
      if {$cost < $best_cost} {
        set best [list $chain $index]
        set best_cost $cost
      }
    }
  }
  lassign $best chain index
  set chain_links [dict get $links $chain]
  lassign [lindex $chain_links $index] from to kind object sink_net
  set output [$flop findITerm QN]
  set output_net [$output getNet]
  if {$output_net eq "NULL"} {
    set output_net [odb::dbNet_create $block [$flop getName]_scan]
    $output connect $output_net
  }
  $object disconnect
  $object connect $output_net
  [$flop findITerm SI] connect $sink_net
  set after [expr {$index ? [[lindex $chain_links $index-1 3] getInst] : "scan_in\[$chain\]"}]
  if {$after ne "scan_in\[$chain\]"} { set after [$after getName] }
  set before [expr {$kind eq "port" ? [$object getName] : [[$object getInst] getName]}]
  puts $stitched "inserted [$flop getName] into chain $chain between $after and $before, [micron $best_cost] um longer"
  dict set links $chain [lreplace $chain_links $index $index \
    [list $from $point pin [$flop findITerm SI] $sink_net] [list $point $to $kind $object $output_net]]
}
dict for {chain chain_links} $links {
  puts $stitched "chain $chain length [dict get $lengths_before $chain] -> [expr {[llength $chain_links] - 1}]"
}
dict for {chain chain_links} $links {
  puts $stitched "order $chain scan_in\[$chain\]"
  foreach link $chain_links {
    lassign $link from to kind object
    puts $stitched "  [expr {$kind eq "port" ? [$object getName] : [[$object getInst] getName]}]"
  }
}
close $stitched

# Legalisation
# Every start cell is locked, so that only new cells can move, and gets its
# own status back afterwards.
set statuses {}
foreach inst [$block getInsts] {
  if {[dict exists $is_new $inst]} continue
  set status [$inst getPlacementStatus]
  if {$status ne "PLACED"} { dict set statuses $inst $status }
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $is_new $inst]} continue
  $inst setPlacementStatus [expr {[dict exists $statuses $inst] ? [dict get $statuses $inst] : "PLACED"}]
}
set moved {}
dict for {name location} $start_cells {
  if {[[$block findInst $name] getLocation] ne $location} { lappend moved $name }
}
if {[llength $moved]} { error "eco: start cells moved: [lrange $moved 0 9]" }
check_placement -verbose

# Touched nets
# Every net whose pins changed loses its wire and is routed anew; the new
# nets have none yet.
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq [net_pins $net]} continue
  lappend touched $name
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental

set figures [open $reports/eco_patch.txt w]
puts $figures "patch $::env(ECO_PATCH)"
set masters {}
foreach inst $new_cells { dict incr masters [[$inst getMaster] getName] }
dict for {master count} $masters { puts $figures "added $master $count" }
puts $figures "fillers removed [llength $removed]"
puts $figures "nets routed anew [llength $touched]"
close $figures
set out [open $reports/eco_removed_fillers.txt w]
puts $out [join $removed \n]
close $out

# The repair stages take on these cells and nets, and only these.
set out [open $build/eco_patch.cells w]
puts $out [join [lsort [lmap inst $new_cells { $inst getName }]] \n]
close $out
set out [open $build/eco_patch.nets w]
puts $out [join [lsort $touched] \n]
close $out

save_stage eco_patch
