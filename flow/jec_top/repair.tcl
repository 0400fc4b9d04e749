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

# REPAIR
# The SRAM inputs and the tile edges have hold paths that only extracted wires
# price well, so hold is repaired once more on them, with the hold delay cells
# freed as in the clock tree stage. The fillers give way to the new cells first.
# The same rounds mend slew and load on the extracted wires, with a tenth of
# each limit in hand, since sign-off's extraction read 19 trunk repeaters
# over the slew limit after a repair without margin (run r18). The port
# budgets count from the register nearest the mean clock arrival, which the
# constraints choose when they are read, so they are read again on the
# extracted wires. Chosen on estimates, that register came 45 ps later than
# sign-off's, and 237 input paths that the stage saw met hold missed it by up
# to 35.4 ps at sign-off (run r24).
set hold_margin 5
if {[catch {extract_with_markers $rcx_rules $markers} message]} {
  puts "Repair: not done, the layout cannot be extracted ($message)"
} else {
  write_spef $out_dir/extracted.spef
  read_spef $out_dir/extracted.spef
  read_checked_sdc $sdc_file
  remove_fillers
  set cell_count [llength [[ord::get_db_block] getInsts]]
  unset_dont_use [get_lib_cells */HB*]
  repair_routed $hold_margin $rcx_rules $max_routing_layer 10 $markers
  set_dont_use [get_lib_cells */HB*]
  puts "Repair: [expr {[llength [[ord::get_db_block] getInsts]] - $cell_count}] cells added"
  filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
  set markers [clear_markers $out_dir $max_routing_layer 2]
}

# FENCES
# The routed repair legalizes its own cells, so a cell it leaves across a
# fence's edge is reported here and judged by the sign-off's placement check.
set block [ord::get_db_block]
source flow/jec_top/fences.tcl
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
