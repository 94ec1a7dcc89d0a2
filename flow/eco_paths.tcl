# Paths into the collector's verdict registers and through the ECO's cells,
# timed with the router's crosstalk terms, setup at SS and hold at FF

source flow/common.tcl

read_db $::env(PATHS_DB)
set ::clock_tree_built 1
read_level_sdc
set out $::env(PATHS_REPORT)

time_on_extracted_wires $platform/rcx_patterns.rules
time_with_crosstalk_terms

# Every bit of vd_data and skid_data, then the worst paths in full
set ends [get_pins {u_collect.vd_data*/D u_collect.skid_data*/D}]
puts "paths: [llength $ends] register inputs of vd_data and skid_data"
close [open $out w]
foreach {delay corner} {max SS min FF} {
  set file [open $out a]
  puts $file "\n$delay $corner: vd_data and skid_data, each bit"
  close $file
  report_checks -path_delay $delay -corner $corner -to $ends -group_path_count [llength $ends] \
    -endpoint_path_count 1 -format end -digits 1 >> $out
}
foreach registers {vd_data skid_data} {
  foreach {delay corner} {max SS min FF} {
    report_checks -path_delay $delay -corner $corner -to [get_pins u_collect.$registers*/D] \
      -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded -fields {capacitance slew fanout} \
      -digits 1 >> $out
  }
}

# Paths through the new cells, where the database has them
if {[info exists ::env(PATHS_CELLS)]} {
  set file [open $::env(PATHS_CELLS)]
  set names [lsearch -all -inline -not -exact [split [read $file] \n] ""]
  close $file
  set block [ord::get_db_block]
  set pins {}
  foreach name $names {
    foreach term [[$block findInst $name] getITerms] {
      if {[$term isOutputSignal]} { lappend pins [get_pins "$name/[[$term getMTerm] getName]"] }
    }
  }
  puts "paths: [llength $pins] outputs of new cells"
  foreach {delay corner} {max SS min FF} {
    set file [open $out a]
    puts $file "\n$delay $corner: through the new cells"
    close $file
    report_checks -path_delay $delay -corner $corner -through $pins -group_path_count 10 \
      -endpoint_path_count 1 -format end -digits 1 >> $out
    report_checks -path_delay $delay -corner $corner -through $pins -group_path_count 2 \
      -endpoint_path_count 1 -format full_clock_expanded -digits 1 >> $out
  }
}
time_without_crosstalk_terms
