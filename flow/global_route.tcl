# Signals and clock route on M2 to M7, and M8 and M9 belong to the top-level grid. M1 is left to
# the cells' pins, because a router wire that joins two V1 cuts over a pin breaks the V0 width rule.
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25

global_route -congestion_report_file $build/congestion.rpt

# repair on global-route parasitics, routes updated where cells changed
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# ASAP7's technology LEF has no antenna rules, so the check is kept only to show that it counts nothing
check_antennas -report_file $build/antenna.rpt
