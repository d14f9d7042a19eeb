source flow/setup.tcl

foreach script $::env(STAGE_SCRIPTS) {
  source $script
}

write_db $build/$::env(STAGE).odb
write_def $build/$::env(STAGE).def

# reports come after the database is written, because extraction drops the router's patches
if {[info exists ::env(STAGE_REPORTS)]} {
  foreach script $::env(STAGE_REPORTS) {
    source $script
  }
}
