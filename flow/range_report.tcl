# worst slack of the paths through the cells that the change added, beside the overall worst
proc worst_slack_text {args} {
  with_output_to_variable text {report_checks {*}$args -group_path_count 1 -format end -digits 1}
  expr {[regexp {(-?[0-9.]+) \((?:VIOLATED|MET)\)} $text -> value] ? $value : "none"}
}
set added_pins [get_pins -of_objects [get_cells [lmap inst $range_cells_added {$inst getName}]]]
foreach {corner side name} {ss max setup ff min hold} {
  puts "range: worst $name at [string toupper $corner] through new cells [worst_slack_text -scenes $corner -path_delay $side -through $added_pins],\
 overall [worst_slack_text -scenes $corner -path_delay $side]"
}
