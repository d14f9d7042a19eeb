set_routing_layers -signal M2-M7

# global placement around the fixed slices
global_placement -timing_driven -density 0.70
source flow/scan_stitch.tcl

# electrical repair on placement parasitics
estimate_parasitics -placement
repair_design

# setup repair on the ideal clock, logic and pins kept as synthesized
repair_timing -setup -skip_pin_swap

# legal placement
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $build/place_paths.rpt
report_wns -digits 1
report_tns -digits 1
report_design_area
