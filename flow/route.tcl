set_routing_layers -signal M2-M7 -clock M2-M7

detailed_route -output_drc $build/route_drc.rpt -droute_time_limit 3600

# fillers close every row gap, with no decap cells, which would break spacing to the wires
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

detailed_route -check_only -output_drc $build/route_drc.rpt
check_wiring
