set corners {SS FF}
set ::clock_tree_built 1
set session_db CTS_DB
source flow/common/session.tcl
set_opt_config -keep_sizing_vt 0

# GLOBAL ROUTE
# Signals use M2 to M7 and the tiles are blocks up to M5. Congestion that is
# left is only reported here, so that the map can still be drawn, and the
# make target then fails on it.
global_route -congestion_report_file $out_dir/overflow_first.rpt -allow_congestion -verbose

# REPAIR ON GLOBAL ROUTES
# The routes put some long nets on lower layers than the placement estimate
# assumed, so setup and hold are repaired again on the routed wires.
estimate_parasitics -global_routing
puts [format "Timing: before repair, worst setup %.1f ps, worst hold %.1f ps" \
  [sta::worst_slack -max] [sta::worst_slack -min]]
set block [ord::get_db_block]
set cell_count [llength [$block getInsts]]
# Hold is mended here with plain buffers, since the kit's delay cells are all
# weak and one of them was once left driving a long wire into a tile. Slew
# and load are left to the placement stage, whose enable tree serves scan_en,
# and to the ECO stage on extracted wires: a repair of them on these routes
# found 34,986 long wires and inserted 126,246 buffers, which run r23 took
# back for want of room and run r24 kept, with setup at -1.1 ns after it.
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin 5
source flow/jec_top/fences.tcl
fence_new_cells $block
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/overflow.rpt -allow_congestion
puts "Repair: [expr {[llength [$block getInsts]] - $cell_count}] cells added"
check_placement -verbose
check_fences $block $out_dir/fences.rpt
global_connect
check_supplies {VDD VSS} 1

# REGIONS
# The congestion is summed over the parts of the floor plan that the trunks
# and hubs cross. A pin field is the strip of a row channel within
# $pin_field_depth of the tile edges that face it.
set pin_field_depth 2.0         ;# um
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tiles [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_master} continue
  $inst getBBox
}]
set column_left [lsort -unique -integer [lmap box $tiles { $box xMin }]]
set row_bottom [lsort -unique -integer [lmap box $tiles { $box yMin }]]
set tile_width [[lindex $tiles 0] dx]
set tile_height [[lindex $tiles 0] dy]
set die [$block getDieArea]
set west_edge [lindex $column_left 0]
set east_edge [expr {[lindex $column_left end] + $tile_width}]
set field [expr {round($pin_field_depth * $dbu)}]

proc in_tile {x y} {
  global tiles
  foreach box $tiles {
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return 1
    }
  }
  return 0
}

# Row channels by their name, from the top of one tile row to the foot of the
# next, and the margins south and north of the tiles.
set channels [dict create]
foreach name {lower middle upper} row {0 1 2} {
  dict set channels $name [list [expr {[lindex $row_bottom $row] + $tile_height}] [lindex $row_bottom [expr {$row + 1}]]]
}

# The outline is an L, so the notch lies in the die's box but outside the die
set outline [$block getDieAreaPolygon]
set corners [$outline getPoints]
proc inside_die {x y} {
  global corners
  set inside 0
  set count [llength $corners]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $corners $index] x1 y1
    lassign [lindex $corners [expr {($index + 1) % $count}]] x2 y2
    if {($y1 > $y) != ($y2 > $y) && $x < $x1 + ($y - $y1) * double($x2 - $x1) / ($y2 - $y1)} {
      set inside [expr {!$inside}]
    }
  }
  return $inside
}

proc region_of {x y} {
  global west_edge east_edge channels row_bottom tile_height field
  if {![inside_die $x $y]} {
    return ""
  }
  if {$x < $west_edge} {
    return "west band"
  }
  if {[in_tile $x $y]} {
    return "over tiles"
  }
  dict for {name span} $channels {
    lassign $span bottom top
    if {$y >= $bottom && $y < $top && $x < $east_edge} {
      if {$name ne "middle" && ($y < $bottom + $field || $y >= $top - $field)} {
        return "$name pin fields"
      }
      return "$name channel"
    }
  }
  if {$y < [lindex $row_bottom 0] || $y >= [lindex $row_bottom end] + $tile_height || $x >= $east_edge} {
    return "margins"
  }
  return "column channels"
}

# CONGESTION
# Capacity and demand of every gcell go to a table for the picture. Demand
# here counts the tracks that straps, pins and the tiles block, so usage and
# full gcells read higher than in the router's own summary, but the overflow
# summed over the gcells is the router's.
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set regions {}
set row 0
foreach y $grid_y {
  set column 0
  foreach x $grid_x {
    set region [region_of [expr {$x + 1}] [expr {$y + 1}]]
    set region_at($column,$row) $region
    if {$region ne "" && $region ni $regions} {
      lappend regions $region
    }
    incr column
  }
  incr row
}

set table [open $out_dir/gcells.csv w]
puts $table "layer,column,row,capacity,demand"
foreach layer_name {M2 M3 M4 M5 M6 M7} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  foreach region $regions {
    set capacity($layer_name,$region) 0
    set demand($layer_name,$region) 0
    set full($layer_name,$region) 0
    set over($layer_name,$region) 0
  }
  for {set row 0} {$row < [llength $grid_y]} {incr row} {
    for {set column 0} {$column < [llength $grid_x]} {incr column} {
      set cell_capacity [$grid getCapacity $layer $column $row]
      set cell_demand [$grid getUsage $layer $column $row]
      puts $table "$layer_name,$column,$row,$cell_capacity,$cell_demand"
      set key $layer_name,$region_at($column,$row)
      if {$region_at($column,$row) eq ""} continue
      set capacity($key) [expr {$capacity($key) + $cell_capacity}]
      set demand($key) [expr {$demand($key) + $cell_demand}]
      if {$cell_capacity > 0 && $cell_demand >= $cell_capacity} {
        incr full($key)
      }
      if {$cell_demand > $cell_capacity} {
        set over($key) [expr {$over($key) + $cell_demand - $cell_capacity}]
      }
    }
  }
}
close $table

set report [open $out_dir/congestion.rpt w]
puts $report [format "Gcells %d x %d of %.2f um" [llength $grid_x] [llength $grid_y] \
  [expr {([lindex $grid_x 1] - [lindex $grid_x 0]) / double($dbu)}]]
puts $report [format "%-6s %-20s %9s %9s %7s %6s %8s" Layer Region Capacity Demand Usage Full Overflow]
foreach region [lsort $regions] {
  foreach layer_name {M2 M3 M4 M5 M6 M7} {
    set key $layer_name,$region
    if {$capacity($key) == 0} continue
    puts $report [format "%-6s %-20s %9.0f %9.0f %6.1f%% %6d %8.0f" $layer_name $region $capacity($key) $demand($key) \
      [expr {100.0 * $demand($key) / $capacity($key)}] $full($key) $over($key)]
  }
}
close $report

# TIMING
estimate_parasitics -global_routing
puts [format "Timing: worst setup %.1f ps, total negative slack %.1f ps, worst hold %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

source flow/common/report.tcl

write_db $out_dir/groute.odb
write_def $out_dir/groute.def

if {[file exists $out_dir/overflow.rpt] && [file size $out_dir/overflow.rpt]} {
  puts "Route: overflow left, see $out_dir/overflow.rpt"
} else {
  puts "Route: no overflow"
}
