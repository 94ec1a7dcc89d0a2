# Hook of the top's ECO stages: the release hook, the checks that end each
# ECO run, and detailed routing of the nets that an ECO touched.

source tools/layout_hook.tcl

# The patch stage ends on global routes, so it is checked for placement and
# grid alone. A pin without access (DRT-1231) is handled by
# route_touched_nets below.
switch -- $::env(STAGE) {
  eco_patch - eco_place { check_run -allow {STA-3793} {placement power_grid} }
  eco_paths { check_run -allow {STA-1556} {placement} }
  eco_held { check_run -handled {DRT-1231} -allow {ANT-9700 DRT-9890} {route_violations} }
  eco_route - eco_repair - eco_report {
    check_run -handled {DRT-1231} -allow {ANT-9700 DRT-9890 STA-1556 STA-3793} \
      {placement power_grid routed route_violations clocked}
  }
}

# An ECO's detailed_route can stop on a pin without access (DRT-1231) on nets
# that the ECO did not touch. The nets and pins that the message names lose
# their wires too, and the route runs again, three times at most. The seed
# is the held routing's, which gives each of its tries another.
proc route_touched_nets {drc_report {seed 0}} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $drc_report -verbose 1 -or_seed $seed} message]} return
    if {$attempt == 3 || ![string match *DRT-1231* $message]} { error $message }
    set nets {}
    foreach word [regexp -all -inline {[^\s,;:'"()]+} $message] {
      set net [$block findNet $word]
      if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> inst pin] && [$block findInst $inst] ne "NULL"} {
        set term [[$block findInst $inst] findITerm $pin]
        if {$term ne "NULL"} { set net [$term getNet] }
      }
      if {$net ne "NULL" && ![$net isSpecial]} { dict set nets $net 1 }
    }
    if {![dict size $nets]} { error $message }
    foreach net [dict keys $nets] {
      puts "eco: [$net getName] is routed anew after a pin without access"
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
  }
}

# A design read from DEF has no extraction rules of its own.
proc use_extraction_rules {rules} {
  set_extraction_rules_file $rules
}

# The limit repair also sharpens the edges of nets into or over the engines
# (RSZ-9972), which no sign-off limit asks for: 46 of its 54 nets in the
# first run. The ECO's repair mends slew and load alone, and routes nothing
# itself, so that the held routing can take its nets.
proc repair_patch_limits {} {
  set_signoff_parts -noise_cures 0
  repair_design -slew_margin 5 -cap_margin 5
  set_signoff_parts -reset
}

# Markers that the held routing leaves are mended on the spot where it can.
proc mend_route_markers {} {
  puts "eco: [finish_route] violations after mending"
}
