source flow/jec_top/setup.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(DEF)

# Signal wires on M2 to M7 over the die alone, so that a spare table's
# coordinates map straight to pixels
set options {}
foreach control {Nets/Power Nets/Ground Tracks/* Instances/Physical/* Misc/Regions Layers/M1 Layers/M8 Layers/M9} {
  lappend options -display_option [list $control false]
}
set block [ord::get_db_block]
set die [$block getDieArea]
set microns [$block getDbUnitsPerMicron]
set area [list [expr {[$die xMin] / double($microns)}] [expr {[$die yMin] / double($microns)}] \
  [expr {[$die xMax] / double($microns)}] [expr {[$die yMax] / double($microns)}]]
puts "Picture: die $area"
save_image -area $area -resolution 0.25 {*}$options $::env(IMAGE)
