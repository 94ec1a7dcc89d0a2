# Layout picture of a level, or of one area of it, from its final DEF

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_64x64.lef
if {$::env(LEVEL) eq "rve_top"} {
  read_lef $::env(ENGINE_LEF)
}
read_def $::env(BUILD_DIR)/final.def

# The supply mesh hides the cells and signal wires. AREA, "x1 y1 x2 y2" in
# microns, draws that area alone.
set area [expr {[info exists ::env(AREA)] ? [list -area $::env(AREA)] : {}}]
save_image {*}$area -width 900 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE)
