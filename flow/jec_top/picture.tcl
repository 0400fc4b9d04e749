source flow/jec_top/setup.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(DEF)

# Macros and cells, without the power grid, wires and tracks. Down to about
# 0.25 um a pixel the viewer draws the standard cells; at coarser scales it
# leaves them out.
set options {}
foreach control {Layers/* Nets/Power Nets/Ground Tracks/* Instances/Physical/* Misc/Regions} {
  lappend options -display_option [list $control false]
}
lappend options -display_option {Layers/M1 true}
save_image -resolution 0.25 {*}$options $::env(IMAGE)
