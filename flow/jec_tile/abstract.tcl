source flow/jec_tile/setup.tcl
source flow/common/kit.tcl
read_db $::env(ROUTED_DB)
set out_dir $::env(OUT_DIR)

# ABSTRACT
# Every routing layer up to M5 is blocked over the whole tile, and the supply
# pins are the M5 straps. The writer also blocks the implant layers, which
# the top has no use for and which some LEF readers reject, so the blockages
# are written anew. A pin under a blockage of its own layer has no access
# point at the top, so on the pin layers the blockage stops short of the north
# edge by the depth of the pins.
set lef $out_dir/$design.lef
write_abstract_lef -bloat_occupied_layers $lef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pin_bottom [$die yMax]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set pin_bottom [expr {min($pin_bottom, [$box yMin])}]
    }
  }
}

set file [open $lef]
set text [read $file]
close $file
set start [string first "\n  OBS\n" $text]
set end [string first "\nEND $design\n" $text]
if {$start < 0 || $end < $start} {
  error "abstract: no blockages in $lef"
}
set written [string range $text $start $end]
set width [expr {[$die xMax] / double($dbu)}]
set top_level [[[[ord::get_db] getTech] findLayer $max_routing_layer] getRoutingLevel]
set obstructions "\n  OBS\n"
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} continue
  set layer_name [$layer getName]
  if {![regexp "LAYER $layer_name ;\\s+RECT\\s+0 0 $width [expr {[$die yMax] / double($dbu)}] ;" $written]} {
    error "abstract: $layer_name is not blocked over the whole tile"
  }
  set top [expr {$layer_name in $pin_layers ? $pin_bottom : [$die yMax]}]
  append obstructions "    LAYER $layer_name ;\n      RECT 0 0 $width [expr {$top / double($dbu)}] ;\n"
  if {$layer_name ni $pin_layers} continue

  # The tile's own wires reach its pins through the pin band from below, on
  # the tracks between the pins, where the top cannot see them. The band is
  # therefore blocked too, but for an opening of one spacing round each pin
  # of this layer.
  set spacing [$layer getSpacing]
  set openings {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $layer_name} continue
        lappend openings [list [expr {[$box xMin] - $spacing}] [expr {[$box xMax] + $spacing}]]
      }
    }
  }
  set left 0
  foreach opening [lsort -integer -index 0 $openings] {
    lassign $opening opening_left opening_right
    if {$opening_left > $left} {
      append obstructions [format "      RECT %.3f %.3f %.3f %.3f ;\n" [expr {$left / double($dbu)}] \
        [expr {$pin_bottom / double($dbu)}] [expr {$opening_left / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
    }
    set left [expr {max($left, $opening_right)}]
  }
  append obstructions [format "      RECT %.3f %.3f %.3f %.3f ;\n" [expr {$left / double($dbu)}] \
    [expr {$pin_bottom / double($dbu)}] $width [expr {[$die yMax] / double($dbu)}]]
}
append obstructions "  END"
set file [open $lef w]
puts -nonewline $file [string replace $text $start $end-1 $obstructions]
close $file

# NETLISTS
write_verilog $out_dir/$design.v
write_verilog -include_pwr_gnd $out_dir/${design}_pwr.v
