if {$::env(PARASITICS) eq "extracted"} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -$::env(PARASITICS)
}

# worst paths and slack by corner
set stage $::env(STAGE)
foreach corner $corners {
  set scene [expr {[llength $corners] > 1 ? [list -scenes $corner] : {}}]
  foreach {side name} {max setup min hold} {
    report_checks {*}$scene -path_delay $side -group_path_count 5 -format full_clock_expanded -digits 1 > $build/${stage}_${corner}_$name.rpt
    with_output_to_variable text {report_checks {*}$scene -path_delay $side -group_path_count 1 -format end -digits 1}
    set slack [expr {[regexp {(-?[0-9.]+) \((?:VIOLATED|MET)\)} $text -> value] ? $value : "none"}]
    puts "timing: $stage $corner $name $slack"
  }
}
report_tns -digits 1
report_tns -min -digits 1
report_design_area
