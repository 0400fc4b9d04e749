source flow/jec_top/setup.tcl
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

# One picture a layer of the trunks over the tiles, M7 under the given name.
# Summed over all layers the map shows little, since the tiles block M2 to M5.
# Without a window the viewer has no size, so the area is given.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowNumbers 0
gui::set_heatmap Routing ShowLegend 1
foreach {layer image} [list M7 $::env(IMAGE) M6 [file rootname $::env(IMAGE)]_m6.png] {
  gui::set_heatmap Routing Layer $layer
  gui::set_heatmap Routing rebuild
  save_image -width 1600 -area $area $image
}
