# commands and options of the layout tool's own, called by name from the functional ECO stage

# Setup repair of new logic on a routed layout, with every placed cell left where it stands.
# Ends within reach are closed even while held cells keep the worst end short of the margin.
proc repair_new_logic_setup {args} {
  set_opt_config -close_reachable 1
  repair_timing -setup -skip_cell_moves {*}$args
  set_opt_config -close_reachable 0
}

# mends the markers that detailed routing left and returns how many remain
proc mend_route {} {
  finish_route
}
