source $::env(ECO_HOOKS)

# The edit again on release 1.3's final database, inside incremental global routing. Its netlist must
# equal the one that the edit stage wrote and that was proved equal to the RTL before this stage.
set_routing_layers -signal M2-M7 -clock M2-M7
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set flag_pins {u_output_link.out_last_q$_DFFE_PP_/D}
set port_paths [list -to [get_ports {out_data[43]}]]
puts [format "frame_end: before, out_last_q/D setup %.1f ps, hold %.1f ps" \
  [get_property [get_pins $flag_pins] slack_max] [get_property [get_pins $flag_pins] slack_min]]

global_route -start_incremental
source flow/frame_end.tcl

write_verilog -remove_cells {TAPCELL* FILLER*} $build/frame_end_route.v
foreach {name path} [list edit $build/frame_end_edit.v route $build/frame_end_route.v] {
  set file [open $path]
  set text($name) [read $file]
  close $file
}
if {$text(edit) ne $text(route)} {
  error "frame_end: the netlist before routing differs from the edit stage's, which was proved"
}
puts "frame_end: the netlist before routing equals the edit stage's"

foreach name $changed_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $build/frame_end_drc.rpt -droute_time_limit 1800
for {set round 0} {[set left [mend_route]] && $round < 2} {incr round} {
  detailed_route -output_drc $build/frame_end_drc.rpt -droute_time_limit 1800
}
puts "frame_end: $left router violations left"
detailed_route -check_only -output_drc $build/frame_end_drc.rpt
check_wiring
check_placement
compare_cells $cells_before "after routing"

# the flag's paths on the extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
puts [format "frame_end: after, out_last_q/D setup %.1f ps, hold %.1f ps" \
  [get_property [get_pins $flag_pins] slack_max] [get_property [get_pins $flag_pins] slack_min]]
foreach corner $corners {
  set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach delay {max min} {
    report_checks {*}$port_paths {*}$scene -path_delay $delay -format full_clock_expanded -fields {slew cap fanout} -digits 1
  }
}
