# RESULT PINS ON THE NOTCH EDGE
# The router reads everything outside the outline as an obstruction, so these
# pins stand two M4 tracks back from the notch edge to keep their spacing.
set res_ports [lsort -dictionary [lmap term [$block getBTerms] {
  if {![string match res_* [$term getName]]} continue
  $term getName
}]]
set upper_channel_middle [expr {([lindex $row_y 2] + $tile_height + [lindex $row_y 3]) / 2.0}]
set pin_step 0.384
set pin_length 0.084
set pin_x [expr {$notch_x - 0.096 - $pin_length / 2.0}]
set pin_y [expr {$upper_channel_middle - ([llength $res_ports] - 1) * $pin_step / 2.0}]
set pin_y [expr {0.012 + round(($pin_y - 0.012) / 0.048) * 0.048}]
foreach name $res_ports {
  place_pin -pin_name $name -layer $horizontal_pin_layer -location [list $pin_x $pin_y] \
    -pin_size [list $pin_length 0.024]
  set pin_y [expr {$pin_y + $pin_step}]
}

# CANDIDATE PINS ON THE WEST EDGE
# They face the SRAM stack, between the two row channels that the input
# register feeds.
set cand_low [expr {[lindex $row_y 1] + 10.0}]
set cand_high [expr {[lindex $row_y 3] - 10.0}]
set_io_pin_constraint -pin_names [get_ports cand_*] -region left:$cand_low-$cand_high

# SOUTH EDGE
# The AHB-Lite slave sits at the south end of the west band. The core clock
# enters below the column channel nearest the middle of the outline. The core
# reset reaches the input stage in the west band and the output stage at the
# notch in the same cycle, so it enters beside the clock, about midway between
# them. The scan ports spread under the tile columns.
set band_right [expr {$west_band - 1.0}]
set_io_pin_constraint -pin_names [get_ports {ahb_* hclk hresetn}] -region bottom:2-$band_right
set clock_x [expr {[lindex $column_x 2] - $column_channel / 2.0}]
set_io_pin_constraint -pin_names [get_ports {clk scan_en}] \
  -region bottom:[expr {$clock_x - 2.0}]-[expr {$clock_x + 2.0}]
set_io_pin_constraint -pin_names [get_ports rst_n] \
  -region bottom:[expr {$clock_x - 6.0}]-[expr {$clock_x - 2.0}]
set_io_pin_constraint -pin_names [get_ports {scan_in* scan_out*}] \
  -region bottom:[lindex $column_x 0]-[expr {[lindex $column_x 4] + $tile_width}]

place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer
