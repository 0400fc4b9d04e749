# ROUTE CHECKS
# detailed_route -check_only returns nothing, so its report is counted. The
# kit has no antenna rules, so check_antennas only stands guard.
proc check_route {out_dir} {
  detailed_route -check_only -output_drc $out_dir/check.rpt -verbose 0
  set file [open $out_dir/check.rpt]
  set violations [regexp -all -line {^violation type:} [read $file]]
  close $file
  set opens [check_wiring]
  set antennas [check_antennas -report_file $out_dir/antennas.rpt]
  puts "Route: $violations router violations, $opens wiring faults, $antennas antenna violations"
  if {$violations || $opens || $antennas} {
    error "route: $violations violations, $opens wiring faults, $antennas antenna violations"
  }
}

# ROUTED REPAIR
# laypnr repairs, routes and extracts in rounds, and takes back a round that
# makes timing worse.
proc repair_routed_hold {hold_margin rules top_layer} {
  repair_routed_timing -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] \
    -route_args [list -top_routing_layer $top_layer]
}
