# Runs the stage checks on a saved stage

source flow/common.tcl
read_db $build/$::env(CHECK_STAGE).odb
read_level_sdc
set block [ord::get_db_block]
source flow/stage_checks.tcl
puts "stage checks passed"
