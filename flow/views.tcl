source flow/setup.tcl

# Each corner's view is written in a session of its own, because with several corners loaded the fast
# view takes the slow clock-to-output. The constraints come without set_driving_cell, whose clock driver
# would otherwise be counted into every arc of the model.
set views $build/views
set corner $::env(CORNERS)

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/$::env(TOP)_$corner.spef
write_timing_model -library_name $::env(TOP)_$corner $views/$::env(TOP)_$corner.lib
