set report [open $out_dir/placed.rpt w]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELLS
set counts [dict create cells 0 taps 0 flops 0 scan_flops 0 clock_gates 0 buffers 0]
set areas [dict create cells 0.0 taps 0.0]
set thresholds [dict create LVT 0 RVT 0 SLVT 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getType] eq "CORE_SPACER"} continue
  if {[$master getType] eq "CORE_WELLTAP"} {
    dict incr counts taps
    dict set areas taps [expr {[dict get $areas taps] + $area}]
    continue
  }
  dict incr counts cells
  dict set areas cells [expr {[dict get $areas cells] + $area}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> tag]} {
    dict incr thresholds ${tag}VT
  }
  switch -glob $name {
    DFF* { dict incr counts flops }
    SDF* { dict incr counts flops; dict incr counts scan_flops }
    ICG* { dict incr counts clock_gates }
    BUF* { dict incr counts buffers }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts $report "Core: [format %.3f [expr {[$core dx] / double($dbu)}]] x [format %.3f [expr {[$core dy] / double($dbu)}]] um, [format %.1f $core_area] um2"
dict for {kind count} $counts {
  puts $report [format "%-12s %7d" $kind $count]
}
puts $report [format "Cell area %.1f um2, utilization %.1f%% (%.1f%% with taps)" \
  [dict get $areas cells] [expr {100 * [dict get $areas cells] / $core_area}] \
  [expr {100 * ([dict get $areas cells] + [dict get $areas taps]) / $core_area}]]
dict for {threshold count} $thresholds {
  puts $report [format "%-12s %7d cells, %.1f%%" $threshold $count [expr {100.0 * $count / [dict get $counts cells]}]]
}

# TIMING
puts $report "\nWorst setup slack [format %.1f [sta::worst_slack -max]] ps, total negative slack [format %.1f [sta::total_negative_slack -max]] ps"
puts $report "Worst hold slack [format %.1f [sta::worst_slack -min]] ps"
close $report

report_checks -path_delay max -group_path_count 20 -format end >> $out_dir/placed.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $out_dir/placed.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out_dir/placed.rpt
