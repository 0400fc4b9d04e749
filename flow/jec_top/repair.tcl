set corners {SS FF}
set ::clock_tree_built 1
set session_db ROUTED_DB
source flow/common/session.tcl
set rcx_rules $platform_dir/rcx_patterns.rules
source tools/routing.tcl
source tools/eco.tcl

# ROUTE AGAIN
# Extraction refuses a layout with shorts. Where the route stage left some,
# the router takes another turn on them and then mends the markers that are
# left where it can, before any repair.
if {![file exists $::env(ROUTED_SPEF)]} {
  detailed_route -top_routing_layer $max_routing_layer -output_drc $out_dir/violations.rpt -verbose 1
  puts "Route: [finish_markers] markers left after mending"
}

# MARKERS
# The nets at the markers that are left, and their neighbours, are routed
# again from scratch.
set markers [clear_markers $out_dir $max_routing_layer 2]

# LONG WIRES
# Sign-off's slew limit is 320 ps at SS. Nets with a pin over 90% of it on
# the extracted wires are split, in up to two rounds, each routed again.
source flow/jec_top/fences.tcl
source flow/jec_top/long_wires.tcl
set slew_limit 288
for {set round 1} {$round <= 2} {incr round} {
  if {[catch {extract_with_markers $rcx_rules $markers} message]} {
    puts "Repair: not done, the layout cannot be extracted ($message)"
    break
  }
  write_spef $out_dir/extracted.spef
  read_spef $out_dir/extracted.spef
  read_checked_sdc $sdc_file
  set pins [slow_pins $out_dir $slew_limit]
  puts "Repair: round $round, [llength $pins] pins over $slew_limit ps"
  if {![llength $pins]} break
  remove_fillers
  global_route -start_incremental
  set split [split_long_wires $block $pins 10]
  global_route -end_incremental
  detailed_route -top_routing_layer $max_routing_layer -output_drc $out_dir/split_$round.rpt -verbose 1
  filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
  puts "Repair: round $round, $split nets split"
  set markers [clear_markers $out_dir $max_routing_layer 2]
}

# REPAIR
# The SRAM inputs and the tile edges have hold paths that only extracted wires
# price well, so hold is repaired once more on them, with the hold delay cells
# freed as in the clock tree stage. The fillers give way to the new cells
# first. The port budgets count from the register nearest the mean clock
# arrival, which the constraints choose when they are read, so they are read
# again on the extracted wires. Chosen on estimates, that register came 45 ps
# later than sign-off's, and 237 input paths that the stage saw met hold
# missed it by up to 35.4 ps at sign-off (run r24).
set hold_margin 5
if {[catch {extract_with_markers $rcx_rules $markers} message]} {
  puts "Repair: not done, the layout cannot be extracted ($message)"
} else {
  write_spef $out_dir/extracted.spef
  read_spef $out_dir/extracted.spef
  read_checked_sdc $sdc_file
  remove_fillers
  set cell_count [llength [$block getInsts]]
  unset_dont_use [get_lib_cells */HB*]
  repair_routed $hold_margin $rcx_rules $max_routing_layer $markers
  set_dont_use [get_lib_cells */HB*]
  puts "Repair: [expr {[llength [$block getInsts]] - $cell_count}] cells added"
  filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
  set markers [clear_markers $out_dir $max_routing_layer 2]
}

# FENCES
# The routed repair legalizes its own cells, so a cell it leaves across a
# fence's edge is reported here and judged by the sign-off's placement check.
if {[catch {check_fences $block $out_dir/fences.rpt} message]} {
  puts "Fence: $message"
}

# CHECKS
# Violations are reported here and judged by the sign-off's layout checks.
global_connect
check_placement -verbose
check_supplies {VDD VSS} 1
if {[catch {check_route $out_dir} message]} {
  puts "Route: $message"
}

write_db $out_dir/repaired.odb
write_def $out_dir/repaired.def
write_verilog $out_dir/repaired.v

# TIMING
if {[catch {extract_parasitics -ext_model_file $rcx_rules} message]} {
  puts "Route: no extraction, timing from placement estimates ($message)"
  estimate_parasitics -placement
} else {
  write_spef $out_dir/repaired.spef
  read_spef $out_dir/repaired.spef
  read_checked_sdc $sdc_file
}
check_constrained $out_dir/constraints.rpt
source flow/common/report.tcl
