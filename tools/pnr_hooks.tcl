# commands and options of the layout tool's own, called by name from the scripts under flow/

# keep nets on a range of layers, in estimates and in the router
proc route_nets_on {layers nets} {
  set_net_routing -layers $layers $nets
}

# setup repair on a routed layout, a few cells at a time, so that most nets keep their wires
proc repair_routed_setup {} {
  repair_timing -setup -skip_pin_swap -few_cells
}

# hold repair on a routed layout, only at the ends that miss the margin
proc repair_routed_hold {margin args} {
  repair_timing -hold -hold_margin $margin -hold_missed_only {*}$args
}
