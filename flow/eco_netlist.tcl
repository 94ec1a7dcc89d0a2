# Netlists of a routed level from its DEF, without the cells that have no
# signal pins, with and without supply pins

set platform $::env(FLOW_HOME)/platforms/asap7
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
  fakeram_256x128.lef fakeregfile_64x64.lef} {
  read_lef $platform/lef/$lef
}
if {[info exists ::env(ENGINE_LEF)]} {
  read_lef $::env(ENGINE_LEF)
}
read_def $::env(NETLIST_DEF)

set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { $inst getMaster }]] {
  set signals 0
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} { incr signals }
  }
  if {!$signals} { lappend physical [$master getName] }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT).v
write_verilog -include_pwr_gnd -remove_cells $physical $::env(NETLIST_OUT).pg.v
