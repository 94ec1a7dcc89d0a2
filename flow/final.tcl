# Final stage: fill, checks, parasitics and the hand-off database

source flow/common.tcl

read_db $build/eco_shift.odb
set ::clock_tree_built 1
read_level_sdc
set block [ord::get_db_block]

# The platform gives M8 and M9 no resistance, which stops any drop analysis
# on the top's bump straps; these are the extraction rules' values.
if {$level eq "rve_top"} {
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Fill
# Plain fillers only: decap cells dropped in after routing can break the
# spacing to wires that are already there.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# Checks
check_antennas
detailed_route -check_only -output_drc $build/final.drc.rpt
check_routed_wiring

# Hand-off database
# Parasitics are extracted from the DEF in a session of their own
# (flow/extract.tcl).
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
