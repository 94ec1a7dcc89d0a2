# Synthesis of one level: gatesyn tools/synth.tcl TOP OUT SDC VT RTL_FILES [-macro MODULE LIBERTY]
# VT is a comma list such as LVT or LVT,SLVT; the first Vt gives the flops.

lassign $argv top out sdc vt_list
set words [lrange $argv 4 end]
set macros {}
set macro_libs {}
set rtl_files {}
for {set i 0} {$i < [llength $words]} {incr i} {
  if {[lindex $words $i] eq "-macro"} {
    lappend macros [lindex $words [incr i]]
    lappend macro_libs [lindex $words [incr i]]
  } else {
    lappend rtl_files [lindex $words $i]
  }
}
file mkdir $out

set_thread_count 8

# Slow-corner libraries, the kit's macros last
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt [split $vt_list ,] {
  read_liberty [glob $lib_dir/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA}_${vt}_SS_nldm_*.lib.gz]
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
# A hardened partition comes in as its own timing model.
read_liberty [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeregfile_64x64.lib {*}$macro_libs]
read_lef -tech $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# DFFHQx4 has no scan twin, and the x1p/xp sizes are barred as in the kit's flow.
set_dont_use {*DFFHQx4* *DFFLQ* *x1p*_ASAP7* *xp*_ASAP7* SDF* *ICGx*DC*}

# Registers must pair by name with the RTL for the equivalence and RTL checks.
set_register_policy keep
set_keep_registers

# A hardened partition is a black box here, timed by its own view.
foreach module $macros {
  read_rtl -blackbox $module
}
read_rtl -top $top -include rtl {*}$rtl_files
link_design $top

read_sdc -read_dir /opt/signoff -read_dir constraints $sdc
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

synthesize -effort medium -stages $out/stages
write_netlist $out/synth.v

report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
report_wns > $out/wns.rpt
