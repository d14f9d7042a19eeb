source flow/setup.tcl

foreach script $::env(STAGE_SCRIPTS) {
  source $script
}

write_db $build/$::env(STAGE).odb
write_def $build/$::env(STAGE).def
