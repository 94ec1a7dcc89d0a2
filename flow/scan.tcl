# Scan insertion on the database: flop swap and stitching by location

# The scan twin of each plain flop, which keeps its QN output.
proc scan_master {name} {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $name -> size vt]} { return "" }
  return [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
}

# The masters differ in their pins, so each flop is made anew under its own
# name and takes over the old one's nets.
proc scan_swap {} {
  set block [ord::get_db_block]
  set enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [scan_master [[$inst getMaster] getName]]
    if {$master eq ""} continue
    set name [$inst getName]
    set nets {}
    foreach term [$inst getITerms] {
      if {[$term getNet] ne "NULL"} { dict set nets [[$term getMTerm] getName] [$term getNet] }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets { [$scan findITerm $pin] connect $net }
    [$scan findITerm SE] connect $enable
    incr swapped
  }
  puts "scan: $swapped flops swapped"
}

# The port net that clocks a register, through clock gates and buffers.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    set next ""
    foreach pin {CLK A} {
      set term [$cell findITerm $pin]
      if {$term ne "NULL"} { set next [$term getNet]; break }
    }
    if {$next eq ""} break
    set net $next
  }
  return ""
}

# Chains per clock port, as {clock {scan_in scan_out} ...}. Each domain's
# flops are ordered in a serpentine over rows and cut into equal chains.
proc scan_stitch {plan} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {round(5.4 * $dbu)}]
  set flops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
    dict lappend flops [clock_root $inst] $inst
  }
  foreach {clock pins} $plan {
    set keyed {}
    foreach inst [dict get $flops $clock] {
      lassign [$inst getLocation] x y
      set row [expr {$y / $band}]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $row $along $inst]
    }
    set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
    set count [expr {[llength $pins] / 2}]
    set length [expr {int(ceil([llength $ordered] / double($count)))}]
    for {set chain 0} {$chain < $count} {incr chain} {
      set members [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
      # A chain must not end on a synchronizer's first stage, which would
      # make its scan output a crossing, so the last flop that is none goes
      # to the end. Swapping the last two looped for ever where both were
      # first stages.
      set names [lmap inst $members { $inst getName }]
      set last [lindex [lsearch -all -not -glob $names *stage1*] end]
      if {$last ne "" && $last < [llength $members] - 1} {
        set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]
      }
      stitch_chain $block [lindex $pins [expr {2 * $chain}]] [lindex $pins [expr {2 * $chain + 1}]] $members
      puts "scan: chain $clock [lindex $pins [expr {2 * $chain}]] has [llength $members] flops"
    }
  }
}

proc stitch_chain {block scan_in scan_out members} {
  set previous [[$block findBTerm $scan_in] getNet]
  foreach inst $members {
    set term [$inst findITerm SI]
    if {[$term getNet] ne "NULL"} { $term disconnect }
    $term connect $previous
    set out [$inst findITerm QN]
    set previous [$out getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan]
      $out connect $previous
    }
  }
  # The RTL ties each scan output low; the last flop drives it instead.
  set port [$block findBTerm $scan_out]
  set tied [$port getNet]
  $port disconnect
  if {[llength [$tied getBTerms]] == 0} {
    set loads [lsearch -all -inline -not [lmap term [$tied getITerms] { $term isInputSignal }] 0]
    if {![llength $loads]} {
      foreach term [$tied getITerms] { odb::dbInst_destroy [$term getInst] }
      odb::dbNet_destroy $tied
    }
  }
  set out [[lindex $members end] findITerm QN]
  set net [$out getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block ${scan_out}_chain]
    $out connect $net
  }
  $port connect $net
}
