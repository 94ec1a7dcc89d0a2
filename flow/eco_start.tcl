# Start of the ECO: the database to patch, as a database and a DEF of its own

source flow/common.tcl

set start $::env(ECO_START)
if {[file extension $start] eq ".def"} {
  read_def $start
} else {
  read_db $start
}
write_db $build/final.odb
write_def $build/final.def
