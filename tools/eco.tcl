# ECO ON A ROUTED LAYOUT
# laypnr's own commands for the last repairs of a routed top, beside the
# route checks of tools/routing.tcl.

# finish_route mends the router's markers where it can and returns how many
# are left.
proc finish_markers {} {
  finish_route
}

# laypnr repairs, routes and extracts in rounds, and takes back a round that
# makes timing worse. Its repair of slew and load keeps slew_margin percent of
# each limit in hand.
proc repair_routed {hold_margin rules top_layer slew_margin} {
  repair_routed_timing -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] \
    -route_args [list -top_routing_layer $top_layer] \
    -design_args [list -slew_margin $slew_margin -cap_margin $slew_margin]
}
