# SLOW PINS
# Pins whose slew is over the given limit on the wires read last. The design's
# limit goes back to the cells' own 320 ps afterwards, below which the tiles'
# pins keep their own.
proc slow_pins {out_dir limit} {
  set_max_transition $limit [current_design]
  report_check_types -max_slew -violators -format end > $out_dir/slow_pins.rpt
  set_max_transition 320 [current_design]
  set file [open $out_dir/slow_pins.rpt]
  set pins {}
  foreach line [split [read $file] "\n"] {
    if {![string match *VIOLATED* $line]} continue
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} [string trim $line] -> name]} {
      error "slow pins: unread line: $line"
    }
    lappend pins $name
  }
  close $file
  return $pins
}

proc box_centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# LONG WIRES
# A trunk repeater in the south margin drives up to 230 um of wire, through a
# column channel, to hub registers of two or three groups in the lower
# channel, and the far ends read up to 411 ps of slew at SS where the
# driver's own is 20 to 60 ps (run r26). The wire's resistance sets it, so a
# larger driver cannot help, and one buffer halfway along the line from the
# driver to the loads fell over the tiles and was legalized back into the
# margin. The repair of slew and load buffers these nets along their own
# trees, with every other net held as it is. It chose BUFx3 repeaters for
# 100 um wires, which cost one trunk path 140 ps (r26 trial), so buffers
# under BUFx6f are barred meanwhile. Every other cell is locked while the new
# buffers are legalized, so no routed cell moves.
proc split_long_wires {block pins margin} {
  set targets [dict create]
  foreach name $pins {
    dict set targets [get_full_name [get_nets -of_objects [get_pins $name]]] 1
  }
  set held {}
  foreach net [$block getNets] {
    if {![dict exists $targets [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  set small_buffers [get_lib_cells {*/BUFx2_* */BUFx3_* */BUFx4_* */BUFx4f_* */BUFx5_*}]
  set_dont_use $small_buffers
  repair_design -slew_margin $margin
  unset_dont_use $small_buffers
  foreach net $held {
    $net setDoNotTouch 0
  }

  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  fence_new_cells $block
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  return [dict size $targets]
}
