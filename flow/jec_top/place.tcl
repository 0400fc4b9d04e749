set session_db FLOORPLAN_DB
source flow/common/session.tcl

# GLOBAL PLACEMENT
# Tiles and SRAMs stay where the floorplan put them, and the half hubs in
# their fences.
global_placement -timing_driven -density $place_density

# HUB REGISTERS UNDER THEIR PINS
# The placer spreads a half hub's cells evenly over its fence, so most of its
# registers stood in the column-channel stubs, up to 50 um from the tile pins
# that they serve, and their wires crowded M4 along the row channel. Hub
# registers that drive a tile pin move under that pin, to the middle of their
# row channel, with the inverters on their outputs, and legalization spreads
# them along the rows there. Moving all of them filled the row channels to
# 60% and 72% (run r18), over the channels' 58%, so those that stand farthest
# from their pins move first, and no more move in than the cap below allows.
# The placer's buffers on their outputs are taken off first, since they stand
# where the registers stood and the repair after legalization buffers the
# registers anew, and so are its scan enable buffers, which the enable tree
# below replaces. The fill is counted after that. In run r19 it was counted
# before, with the inverters that the removal merged, and a cap of 54% left
# the channels at 37% and 46% at the floor plan check, with 1,810 registers
# in the stubs. Counted after it, a cap of 52% gave 58.7% in the upper
# channel at the check, once the enable tree and the repairs had added their
# buffers, so the cap is 50%.
set channel_fill_cap 0.50
source flow/jec_top/scan.tcl
puts "Place: [remove_enable_buffers [[$block findBTerm $scan_enable] getNet]] scan enable buffers taken off"

proc tile_pins_x {net} {
  set xs {}
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} continue
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  return $xs
}
proc register_pins_x {inst} {
  global output_cells
  set output_cells {}
  set xs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isOutputSignal]} continue
    lappend xs {*}[tile_pins_x $net]
    # through the buffers and inverters that placement put on the output
    set nets [list $net]
    for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
      set next_nets {}
      foreach net $nets {
        foreach load [$net getITerms] {
          set next [$load getInst]
          if {$next eq $inst || ![regexp {^(INV|BUF)} [[$next getMaster] getName]]} continue
          set output [[$next findITerm Y] getNet]
          lappend output_cells $next
          lappend xs {*}[tile_pins_x $output]
          lappend next_nets $output
        }
      }
      set nets $next_nets
    }
  }
  return $xs
}
proc box_center_inside {inst box} {
  set cell [$inst getBBox]
  set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
  set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
  expr {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]}
}
proc cell_area {inst} {
  set master [$inst getMaster]
  expr {double([$master getWidth]) * [$master getHeight]}
}

# The placer's buffers on the outputs of the hub registers that drive tile
# pins come off first. Candidates are then collected anew, since taking
# buffers off can also merge the inverters around them. Group 3's registers
# drive the same pin of tiles in two columns. Moved to the middle between
# the two pins (run r20), all 795 of them stood in one 46 um stretch of the
# lower channel, and the route left its worst knot of violations at the pin
# edges beside it, and the more so with the placer's buffers kept at the
# pins (run r21, overflow at global route). Under the nearer pin (run r23),
# 664 of them stood under column 3's, where the route left 44 of its last 53
# violations. In pin order, they now alternate between the two columns.
set two_columns [expr {round(20.0 * [$block getDbUnitsPerMicron])}]
proc pins_spread {xs} {
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}
}
proc hub_registers {block} {
  set registers [dict create]
  foreach group [$block getGroups] {
    if {![string match u_hub_* [$group getName]]} continue
    dict set registers $group [lmap inst [$group getInsts] {
      if {[$inst findITerm SI] eq "NULL" && [$inst findITerm CLK] eq "NULL"} continue
      set inst
    }]
  }
  return $registers
}
set removed_buffers {}
dict for {group registers} [hub_registers $block] {
  foreach inst $registers {
    if {![llength [register_pins_x $inst]]} continue
    foreach cell $output_cells {
      if {[string match BUF* [[$cell getMaster] getName]]} {
        lappend removed_buffers [$cell getName]
      }
    }
  }
}
set removed_buffers [lsort -unique $removed_buffers]
if {[llength $removed_buffers]} {
  remove_buffers {*}$removed_buffers
}

# Candidates of each half hub, with the x of their pins and their inverters
set candidates [dict create]
dict for {group registers} [hub_registers $block] {
  set found {}
  set two_column_registers {}
  foreach inst $registers {
    set xs [register_pins_x $inst]
    set inverters [lsort -unique [lmap cell $output_cells {
      if {[string match BUF* [[$cell getMaster] getName]]} continue
      set cell
    }]]
    if {![llength $xs] || [llength $inverters] > 8} continue
    if {[pins_spread $xs] > $two_columns} {
      lappend two_column_registers [list $inst [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] $inverters]
      continue
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    lappend found [list $inst [expr {$x - [[$inst getMaster] getWidth] / 2}] $inverters]
  }
  # In pin order, every other one goes under the west column's pin
  set index 0
  foreach register [lsort -integer -index 1 $two_column_registers] {
    lassign $register inst west east inverters
    set x [expr {[incr index] % 2 ? $west : $east}]
    lappend found [list $inst [expr {$x - [[$inst getMaster] getWidth] / 2}] $inverters]
  }
  dict set candidates $group $found
}

proc channel_fill {block channel} {
  set filled 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![box_center_inside $inst $channel]} continue
    set filled [expr {$filled + [cell_area $inst]}]
  }
  return $filled
}
proc report_channel_fills {block when} {
  foreach group [$block getGroups] {
    if {![string match u_hub_* [$group getName]]} continue
    set channel [lindex [[$group getRegion] getBoundaries] 0]
    set area [expr {([$channel xMax] - [$channel xMin]) * double([$channel yMax] - [$channel yMin])}]
    puts [format "Place: %s channel %.1f%% full %s" [$group getName] [expr {100 * [channel_fill $block $channel] / $area}] $when]
  }
}

# Nearest point of a fence's stubs to a point, for a cell of the given size
proc stub_place {group x y width height} {
  set best ""
  foreach box [lrange [[$group getRegion] getBoundaries] 1 end] {
    set px [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
    set py [expr {min(max($y, [$box yMin]), [$box yMax] - $height)}]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $px $py]
    }
  }
  lrange $best 1 2
}
# A cell leaves the row channel for the stub beside it, above or below the
# channel as it stands now, as near x as the stubs allow.
proc move_to_stub {group channel cell x} {
  set master [$cell getMaster]
  set height [$master getHeight]
  lassign [$cell getLocation] here_x here_y
  set y [expr {$here_y < ([$channel yMin] + [$channel yMax]) / 2 ? [$channel yMin] - $height : [$channel yMax]}]
  $cell setLocation {*}[stub_place $group $x $y [$master getWidth] $height]
}

# ISOLATION GATES TO THE STUBS
# The trunks' isolation gates and their buffers stand in group 1's fences,
# where they took a sixth of the row channel, so that 174 and 191 of that
# group's registers stayed in the stubs (run r20) and reached their pins over
# the tiles on M7. They take the trunk from M6 and give it back, so they
# move to the stubs beside the channel.
set gates_moved 0
foreach group [$block getGroups] {
  if {![string match u_hub_*_1 [$group getName]]} continue
  set channel [lindex [[$group getRegion] getBoundaries] 0]
  foreach inst [$group getInsts] {
    if {![string match *tile_stream* [$inst getName]] || [$inst findITerm D] eq "NULL"} continue
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq "" || [$driver getGroup] ne $group} break
      if {[box_center_inside $driver $channel]} {
        move_to_stub $group $channel $driver [lindex [$driver getLocation] 0]
        incr gates_moved
      }
      if {![regexp {^(INV|BUF)} [[$driver getMaster] getName]]} break
      set net [[$driver findITerm A] getNet]
    }
  }
}
puts "Place: $gates_moved isolation gates and their buffers moved out of the row channels"

# The registers whose pins lie farthest from the stubs take the channel
# first. Those left over, whose pins lie near a tile's end, stand in the
# stubs as near their pins as the stubs allow, with their inverters.
set moved 0
set left_out 0
dict for {group found} $candidates {
  set channel [lindex [[$group getRegion] getBoundaries] 0]
  set middle [expr {([$channel yMin] + [$channel yMax]) / 2}]
  set candidate_cells [dict create]
  foreach candidate $found {
    foreach cell [concat [list [lindex $candidate 0]] [lindex $candidate 2]] {
      dict set candidate_cells $cell 1
    }
  }
  set filled 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [dict exists $candidate_cells $inst] || ![box_center_inside $inst $channel]} continue
    set filled [expr {$filled + [cell_area $inst]}]
  }
  set room [expr {$channel_fill_cap * ([$channel xMax] - [$channel xMin]) * double([$channel yMax] - [$channel yMin]) - $filled}]
  set moves {}
  foreach candidate $found {
    lassign $candidate inst x inverters
    set cells [concat [list $inst] $inverters]
    set area [tcl::mathop::+ {*}[lmap cell $cells { cell_area $cell }]]
    set distance ""
    foreach box [lrange [[$group getRegion] getBoundaries] 1 end] {
      set gap [expr {$x < [$box xMin] ? [$box xMin] - $x : ($x > [$box xMax] ? $x - [$box xMax] : 0)}]
      if {$distance eq "" || $gap < $distance} { set distance $gap }
    }
    lappend moves [list $distance $area $x $cells]
  }

  puts [format "Place: %s channel of %.0f um2 holds %.0f um2 of other cells, room for %.0f um2" [$group getName] \
    [expr {([$channel xMax] - [$channel xMin]) * double([$channel yMax] - [$channel yMin]) / 1e6}] \
    [expr {$filled / 1e6}] [expr {$room / 1e6}]]
  foreach move [lsort -real -decreasing -index 0 $moves] {
    lassign $move distance area x cells
    if {$area > $room} {
      foreach cell $cells {
        move_to_stub $group $channel $cell $x
      }
      incr left_out
      continue
    }
    set room [expr {$room - $area}]
    foreach cell $cells {
      $cell setLocation $x [expr {$middle - [[$cell getMaster] getHeight] / 2}]
    }
    incr moved
  }
}
puts "Place: $moved hub registers moved under their tile pins, $left_out left in the stubs beside their pins,\
  [llength $removed_buffers] buffers taken off their outputs"
report_channel_fills $block "after the moves"


# SCAN CHAINS AND ENABLE TREE
source flow/jec_top/scan.tcl
stitch_top_chains $core_chains $fabric_chain $scan_band_height $scan_output_buffer
check_top_chains [concat $core_chains $fabric_chain] [concat [lrepeat [llength $core_chains] clk] hclk]
build_enable_tree $scan_enable $enable_leaf_fanout $enable_fanout $enable_leaf_buffer $enable_buffer \
  $enable_max_span
global_connect

report_channel_fills $block "at the end of global placement"

# CHECKS
estimate_parasitics -placement
check_constrained $out_dir/constraints.rpt
check_macros
check_supplies {VDD VSS} 0

write_db $out_dir/global.odb
write_def $out_dir/global.def
