source flow/jec_top/setup.tcl
source flow/common/kit.tcl
read_db $::env(PLACED_DB)
read_sdc $sdc_file
source flow/common/settings.tcl
source flow/jec_top/clock.tcl
set out_dir $::env(OUT_DIR)
estimate_parasitics -placement

set report [open $out_dir/timing.rpt w]
proc section {title command} {
  global report
  uplevel #0 [list with_output_to_variable ::section_text $command]
  puts $report "$title\n$::section_text"
}

# SUMMARY
puts $report [format "Worst setup %.1f ps, total negative slack %.1f ps, worst hold %.1f ps\n" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
section "Worst endpoint of each path group" {
  report_checks -path_delay max -group_path_count 1 -format end
}

# WORST PATHS
section "Worst paths" {
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1
}

# PATHS ACROSS THE TILE EDGE
# A path into a tile ends at the setup arc of its timing view, and a path out
# of it starts at the clock-to-output arc, so the top's share of each is timed
# flat between the half hub registers and the view.
# The scan ports of the tiles go straight to top ports, so they are left out.
set tile_inputs [get_pins -of_objects [get_cells u_tile_*] -filter "direction == input && name !~ scan*"]
set tile_outputs [get_pins -of_objects [get_cells u_tile_*] -filter "direction == output && name !~ scan*"]
section "Paths into the tiles" {
  report_checks -path_delay max -to $tile_inputs -group_path_count 2 -fields {slew cap fanout} -digits 1
}
section "Paths out of the tiles" {
  report_checks -path_delay max -from $tile_outputs -group_path_count 2 -fields {slew cap fanout} -digits 1
}
close $report
