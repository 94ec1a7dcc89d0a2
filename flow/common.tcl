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

# Corners
# Placement is judged at SS alone, and each timing view is written in a
# session of its own corner. From the clock tree on, SS and FF are loaded
# together, so that hold is repaired where it is tightest.
proc read_corner_libraries {corner args} {
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty {*}$args [lindex [glob $::lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz] 0]
    }
    read_liberty {*}$args $::lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  if {$::level eq "rve_top"} {
    read_liberty {*}$args [string map [list SS $corner] $::env(ENGINE_LIB)]
  }
}

if {[info exists ::env(CORNERS)] && [llength $::env(CORNERS)] > 1} {
  set corners $::env(CORNERS)
  set corner [lindex $corners 0]
  define_corners {*}$corners
  foreach name $corners {
    read_corner_libraries $name -corner $name
  }
} else {
  set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
  set corners [list $corner]
  read_corner_libraries $corner
}

# The SRAMs have one typical view, which serves every corner. A library name
# is read once a session, so each further corner reads a run-time copy under
# a name of its own.
foreach memory {fakeram_256x128 fakeregfile_64x64} {
  foreach name $corners {
    if {[llength $corners] == 1} {
      read_liberty $lib_dir/$memory.lib
      continue
    }
    set copy $build/libs/${memory}_$name.lib
    file mkdir $build/libs
    set in [open $lib_dir/$memory.lib]
    set text [read $in]
    close $in
    set out [open $copy w]
    puts -nonewline $out [regsub {library\s*\(\s*\w+\s*\)} $text "library (${memory}_$name)"]
    close $out
    read_liberty -corner $name $copy
  }
}

# FLOW_SDC replaces the level's constraints, for the tests of the stage checks.
# MODE picks the constraints of another mode, for the ECO stages.
proc read_level_sdc {} {
  if {[info exists ::env(FLOW_SDC)] && $::env(FLOW_SDC) ne ""} {
    read_sdc $::env(FLOW_SDC)
  } else {
    set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
    read_sdc constraints/$::level.$mode.sdc
  }
  source $::platform/setRC.tcl
}

# Routing layers of the level, and the cells that no stage may use: DFFHQx4
# has no scan twin, and the others are slow or clock-gate variants that
# the flow does not want.
proc set_level_layers_and_cells {} {
  if {$::level eq "rve_engine"} {
    set_routing_layers -signal M2-M6 -clock M4-M6
  } else {
    set_routing_layers -signal M2-M7 -clock M4-M7
  }
  set_dont_use {*DFFHQx4* *DFFLQ* *x1p*_ASAP7* *xp*_ASAP7* *ICGx*DC*}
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
