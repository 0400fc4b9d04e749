source flow/jec_tile/setup.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(DEF)

# The viewer's routing map reads the gcell grid, which the DEF leaves empty,
# so the table of the global route fills it.
set grid [[ord::get_db_block] getGCellGrid]
set tech [[ord::get_db] getTech]
set table [open $::env(GCELLS)]
gets $table
while {[gets $table line] >= 0} {
  lassign [split $line ,] layer_name column row capacity demand
  set layer [$tech findLayer $layer_name]
  $grid setCapacity $layer $column $row $capacity
  $grid setUsage $layer $column $row $demand
}
close $table

# Without a window the viewer has no size, so the area is given.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowNumbers 0
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild
save_image -width 800 -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] $::env(IMAGE)
