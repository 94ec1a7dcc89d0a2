# Libraries, corners and wire models shared by every stage

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set_thread_count $::env(FLOW_THREADS)

# Technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_64x64.lef
if {$level eq "rve_top"} {
  read_lef $::env(ENGINE_LEF)
}

# One corner a session
# Placement is judged at SS; timing views are written at SS, TT and FF.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz] 0]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_64x64.lib
if {$level eq "rve_top"} {
  read_liberty [string map [list SS $corner] $::env(ENGINE_LIB)]
}

# FLOW_SDC replaces the level's constraints, for the tests of the stage checks.
proc read_level_sdc {} {
  if {[info exists ::env(FLOW_SDC)] && $::env(FLOW_SDC) ne ""} {
    read_sdc $::env(FLOW_SDC)
  } else {
    read_sdc constraints/$::level.func.sdc
  }
  source $::platform/setRC.tcl
}

proc save_stage {stage} {
  write_db $::build/$stage.odb
  write_def $::build/$stage.def
  write_verilog $::build/$stage.v
}

# Checks by which the tools end a run, where the tool set gives any
if {[info exists ::env(LAYOUT_HOOK)]} {
  source $::env(LAYOUT_HOOK)
}
