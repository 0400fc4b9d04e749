source flow/jec_tile/setup.tcl
source flow/common/kit.tcl
read_verilog $::env(NETLIST)
link_design $design
source flow/common/checks.tcl
read_checked_sdc $sdc_file
source flow/common/settings.tcl

# CORE SIZE
# Utilization is the synthesized cell area over the core area, before taps,
# scan flops and repair. The core is near a square at that ratio, its height
# an even number of rows and its width the nearest whole number of sites.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set side [expr {sqrt($cell_area / $utilization)}]
set core_height [expr {round($side / (2 * $row_height)) * 2 * $row_height}]
set core_width [expr {round($cell_area / $utilization / $core_height / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "Floorplan: cell area %.3f um2, core %.3f x %.3f um, utilization %.4f" \
  $cell_area $core_width $core_height [expr {$cell_area / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $tracks_file
source flow/common/layers.tcl

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# POWER GRID
source flow/jec_tile/pdn.tcl

# PINS
# Every signal pin faces the row channel on the north edge. The candidate bus
# comes first from the west, then the tree stream and the results, each bus in
# bit order. Clock, reset and scan sit at the middle of the edge, between two
# bits of the stream. Each group gets a stretch of the edge in proportion to
# its pins, and its pins are spread evenly over the tracks of M5 and M3 there.
proc bus {args} {
  set names {}
  foreach port $args {
    lappend names {*}[lsort -dictionary [lmap bit [get_ports $port] {get_name $bit}]]
  }
  return $names
}

proc pin_slots {layers spacing start end} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set slots {}
  foreach layer_name $layers {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set index 0
    foreach x [[$block findTrackGrid $layer] getGridX] {
      if {$x >= $start * $dbu && $x <= $end * $dbu && [incr index] % $spacing == 0} {
        lappend slots [list $x $layer_name [$layer getWidth]]
      }
    }
  }
  lsort -integer -index 0 $slots
}

proc place_group {names slots} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count [llength $names]
  set places [llength $slots]
  if {$places < $count} {
    error "pins: $count pins from [lindex $names 0] get $places places"
  }
  set depth 0.2
  set y [expr {[[$block getDieArea] yMax] / double($dbu) - $depth / 2}]
  for {set pin 0} {$pin < $count} {incr pin} {
    lassign [lindex $slots [expr {($pin * $places + $places / 2) / $count}]] x layer_name width
    place_pin -pin_name [lindex $names $pin] -layer $layer_name \
      -location [list [expr {$x / double($dbu)}] $y] \
      -pin_size [list [expr {$width / double($dbu)}] $depth]
  }
}

set candidate [bus cand_valid cand_mark cand_energy cand_overflow cand_veto cand_position]
set control [bus clk rst_n scan_en scan_in scan_out]
set stream [bus tree_stream]
set result [bus res_valid res_data]
set pin_count [llength [concat $candidate $control $stream $result]]
set split [expr {$pin_count / 2 - [llength $candidate] - [llength $control] / 2}]
set pin_groups [list $candidate [lrange $stream 0 $split-1] $control [lrange $stream $split end] $result]
set edge_start 1.0
set edge_end [expr {$die_width - 1.0}]

# Pins keep a free track between them where the edge has room, with a tenth to
# spare for the split into groups. At a tree depth of 5 the 1,008-bit stream
# leaves too few places, and the pins then take every track.
set pin_spacing 2
if {[llength [pin_slots $pin_layers 2 $edge_start $edge_end]] < 1.1 * $pin_count} {
  set pin_spacing 1
}
puts "Pins: $pin_count on the north edge, [expr {$pin_spacing == 1 ? {on every track} : {on every second track at most}}]"

set start $edge_start
foreach names $pin_groups {
  set end [expr {$start + ($edge_end - $edge_start) * [llength $names] / $pin_count}]
  place_group $names [pin_slots $pin_layers $pin_spacing $start $end]
  set start $end
}

# SCAN FLOPS
source flow/jec_tile/scan.tcl
source flow/common/scan.tcl
swap_scan_flops $scan_twins $scan_enable

write_db $::env(OUT_DIR)/floorplan.odb
write_def $::env(OUT_DIR)/floorplan.def
write_verilog $::env(OUT_DIR)/floorplan.v
