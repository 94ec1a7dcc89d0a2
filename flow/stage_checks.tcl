# Stage checks: every endpoint timed, macros legal, supplies connected

estimate_parasitics -placement
sta::with_output_to_variable setup_report { check_setup -verbose -unconstrained_endpoints }
if {[regexp {unconstrained endpoints} $setup_report]} {
  puts $setup_report
  error "placement: unconstrained endpoints"
}
set die [$block getDieArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[$inst getOrient] ni {R0 MX MY R180}} { error "placement: [$inst getName] is turned [$inst getOrient]" }
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      error "placement: [$inst getName] lies outside the die"
    }
  }
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      error "placement: supply pin [$inst getName]/[[$term getMTerm] getName] is not connected"
    }
  }
}
foreach supply {VDD VSS} {
  if {![check_power_grid -net $supply]} { error "placement: the $supply grid is not in one piece" }
}
