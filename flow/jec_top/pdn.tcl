# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 join M5 straps in the bands and channels, and M6 and M7
# straps there, under the M8 and M9 mesh that takes the bumps. The deck wants
# wider cut spacing than pdngen's default arrays in V6 and V8, hence the cut
# pitches.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# M5 straps of each rail repeat ten times a column pitch, so that every column
# channel has the same ones, and each rail has further straps near the edges
# of every column channel and of the core. The rows in a column channel end
# at the tiles' halos and take current only from the M5 straps across them.
# At a pitch of 5.4 um, which the column pitch is no multiple of, the rails of
# some channels ran up to 5.3 um from their last strap to a tile's halo, and
# the static drop peaked there, at clusters of clock buffers, at 12.5 mV (VDD)
# and 15.1 mV (VSS) against a mean under 2 mV (run r19). Positions in a
# channel count from its west edge, and pdngen's offsets from the core's. The
# VDD strap at 4.916 um serves the channel between columns 2 and 3 above the
# notch, where the core ends 5.076 um from that edge.
set column_pitch [expr {[lindex $column_x 1] - [lindex $column_x 0]}]
set channel_west [expr {[lindex $column_x 0] + $tile_width}]
set channel_width [expr {$column_pitch - $tile_width}]
set m5_pitch [expr {$column_pitch / 10.0}]
set m5_width 0.12
set m5_straps [list \
  VDD 1.5 $m5_pitch VSS [expr {1.5 + $m5_pitch / 2.0}] $m5_pitch \
  VSS 1.0 $column_pitch VDD 4.916 $column_pitch VDD [expr {$channel_width - 1.022}] $column_pitch]
foreach {net position pitch} $m5_straps {
  set offset [expr {fmod($channel_west + $position - $core_margin, $pitch)}]
  add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $pitch -offset $offset -nets $net
}
set core_right [expr {$die_width - $core_margin}]
foreach {net x} [list VDD [expr {$core_margin + 0.5}] VSS [expr {$core_margin + 1.0}] \
  VSS [expr {$core_right - 0.5}]] {
  add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $die_width -offset [expr {$x - $core_margin}] \
    -number_of_straps 1 -nets $net
}
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 5.4 -offset 1.5

# Each rail also has an M6 strap beside every tile row's edge, in the
# channels and margins, unless the regular straps already put one within
# 1 um of it. The rows next to a tile's halo were fed from M6 up to 4.4 um
# away, through the M5 straps, and the south margin's top row read 12.6 mV
# of drop at its clock buffers (run r20), the most of the top.
set m6_width 0.288
set m6_regular [lmap k [lsearch -all [lrepeat 100 x] x] { expr {$core_margin + 1.5 + 2.7 * $k} }]
proc m6_free {y taken} {
  foreach other $taken {
    if {abs($y - $other) < 0.45} { return 0 }
  }
  return 1
}
set m6_edges {}
foreach y $row_y {
  lappend m6_edges [list [expr {$y - $macro_halo}] -1] [list [expr {$y + $tile_height + $macro_halo}] 1]
}
set m6_extra {}
foreach edge $m6_edges {
  lassign $edge edge_y side
  set taken $m6_regular
  foreach net {VDD VSS} {
    # regular straps alternate VSS, VDD from the first
    set near 0
    foreach y $m6_regular index [lsearch -all $m6_regular *] {
      if {($index % 2 == 1) == ($net eq "VDD") && abs($y - $edge_y) < 1.0 && ($y - $edge_y) * $side > 0} { set near 1 }
    }
    if {$near} continue
    for {set step 0.3} {$step < 1.5} {set step [expr {$step + 0.05}]} {
      set y [expr {$edge_y + $side * $step}]
      if {[m6_free $y $taken]} break
    }
    lappend taken $y
    lappend m6_extra $net $y
  }
}
foreach {net y} $m6_extra {
  add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $die_height -offset [expr {$y - $core_margin}] \
    -number_of_straps 1 -nets $net
}
puts "Grid: [expr {[llength $m6_extra] / 2}] M6 straps beside the tile rows' edges"
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 3.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 10.8 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 10.8 -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# TILES
# A tile brings its own M5 straps at 5.4 um as pins, and they carry its
# current. Over the tiles the trunks and the wires to the pin fields need M6
# and M7, so the grid there has half of the M6 and M7 straps of the channels.
# These replace the core grid's straps over each tile, and join the M8 mesh
# directly.
# The straps stand symmetrically about the tile's middle, VSS there, so that
# upright and mirrored tiles have their feed points at the same places.
set tile_m7_pitch [expr {2 * $tile_feed_pitch}]
set tile_m6_offset [expr {fmod($tile_height / 2.0, $tile_feed_pitch)}]
set tile_m7_offset [expr {fmod($tile_width / 2.0, $tile_m7_pitch)}]
define_pdn_grid -name tiles -macro -cells $tile_master -voltage_domains CORE
add_pdn_stripe -grid tiles -layer M6 -width 0.288 -pitch $tile_feed_pitch -offset $tile_m6_offset -starts_with GROUND
add_pdn_stripe -grid tiles -layer M7 -width 0.544 -pitch $tile_m7_pitch -offset $tile_m7_offset -starts_with GROUND
add_pdn_connect -grid tiles -layers {M5 M6}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tiles -layers {M7 M8}

# SRAMS
# The SRAM's supply pins are M4 bars across its whole width, which M5 straps
# cross clear of the pin edge.
define_pdn_grid -name srams -macro -cells $sram_master -voltage_domains CORE -halo $macro_halo
add_pdn_stripe -grid srams -layer M5 -width 0.12 -pitch 5.4 -offset 2.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen

# TILE STRAPS AT THE PIN EDGE
# The tiles' M7 straps ran across the pin edge into the halo, so the pins
# under them had no M7 track of their own and jogged sideways on the few M6
# tracks over their 0.2 um stubs. All 5 router markers that two rounds of
# rerouting left on run r24's layout stood there, within 0.6 um of such a
# strap, as M6 shorts between neighbouring pins' jogs. Each tile M7 strap now
# ends 0.3 um past the tile's last M6 strap before the pin edge, and its vias
# beyond that go with it. Its feed comes from the M8 mesh and the other M6
# straps, so the drop is not changed by more than the 1.6 um that it loses.
set m6_last $tile_m6_offset
while {$m6_last + $tile_feed_pitch < $tile_height} {
  set m6_last [expr {$m6_last + $tile_feed_pitch}]
}
set m7_gap [expr {$tile_height - $m6_last - 0.144 - 0.3}]
if {$m7_gap <= 0.5} {
  error "grid: the tiles' last M6 strap lies too near the pin edge to end the M7 straps before it"
}
set dbu [$block getDbUnitsPerMicron]
set m7_gap_dbu [expr {round($m7_gap * $dbu)}]
proc via_layers {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
}
set trimmed 0
set dropped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_master} continue
  set tile [$inst getBBox]
  # Pins face north in an upright tile and south in a mirrored one.
  set north [expr {[$inst getOrient] eq "R0"}]
  set edge [expr {$north ? [$tile yMax] : [$tile yMin]}]
  set cut [expr {$north ? $edge - $m7_gap_dbu : $edge + $m7_gap_dbu}]
  foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
      set cuts {}
      foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
        if {[$box xMin] < [$tile xMin] || [$box xMax] > [$tile xMax]} continue
        if {[$box yMin] >= $edge || [$box yMax] <= $edge} continue
        lappend cuts $box
      }
      foreach box $cuts {
        set x0 [$box xMin]
        set x1 [$box xMax]
        if {$north} {
          set y0 [$box yMin]
          set y1 $cut
          set gone [list $cut [$box yMax]]
        } else {
          set y0 $cut
          set y1 [$box yMax]
          set gone [list [$box yMin] $cut]
        }
        set layer [$box getTechLayer]
        set shape [$box getWireShapeType]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $wire $layer $x0 $y0 $x1 $y1 $shape
        incr trimmed
        foreach via [$wire getWires] {
          if {![$via isVia] || "M7" ni [via_layers $via]} continue
          lassign [$via getViaXY] via_x via_y
          if {$via_x < $x0 || $via_x > $x1} continue
          if {$via_y < [lindex $gone 0] || $via_y > [lindex $gone 1]} continue
          odb::dbSBox_destroy $via
          incr dropped
        }
      }
    }
  }
}
puts [format "Grid: %d tile M7 straps end %.2f um before the pin edge, %d vias dropped" $trimmed $m7_gap $dropped]
if {$trimmed == 0} {
  error "grid: no tile M7 strap crossed a pin edge"
}

# RAIL ENDS
# Every row's rails must reach an M5 strap of their net within 1.5 um of each
# end, except at the SRAMs' halos, where the rows are short and the SRAMs'
# own straps stand near.
source flow/jec_top/rail_check.tcl
check_rail_ends $block $sram_master $macro_halo 1.5

# BUMPS
# Each rail has a square array of 16 um pads at a 40 um pitch on M9, and the
# VSS array sits half a pitch off the VDD array in both directions, so the
# pads of both rails form one checkerboard at 20 um. It starts 10 um from the
# west and south edges. A pad that would cross an edge of the L by at most
# half its size moves inward to lie on the die, and one that would cross it
# by more is left out. Then every edge, the notch's included, and the
# notch's corner have a pad of each rail within one pitch, which is checked
# below. Sign-off takes as sources the points of each pad's own M9 straps that
# lie under it, every 4 um along the strap.
set bump_pitch 40.0
set bump_size 16.0
set bump_start 10.0
set point_step 4.0
set dbu [$block getDbUnitsPerMicron]

# Pad centre moved onto the die, or empty when it would move too far
proc bump_on_die {x y} {
  global bump_size die_width die_height notch_x notch_y
  set half [expr {$bump_size / 2}]
  set x [expr {min($x, $die_width - $half)}]
  set y [expr {min($y, $die_height - $half)}]
  set notch_west [expr {$x + $half - $notch_x}]
  set notch_south [expr {$y + $half - $notch_y}]
  if {$notch_west > 0 && $notch_south > 0} {
    if {$notch_west <= $notch_south} {
      set x [expr {$x - $notch_west}]
    } else {
      set y [expr {$y - $notch_south}]
    }
  }
  list $x $y
}
proc bump_shift {from to} {
  expr {max(abs([lindex $from 0] - [lindex $to 0]), abs([lindex $from 1] - [lindex $to 1]))}
}

set pads {VDD {} VSS {}}
for {set column 0} {$bump_start + $column * $bump_pitch / 2 < $die_width} {incr column} {
  for {set row 0} {$bump_start + $row * $bump_pitch / 2 < $die_height} {incr row} {
    if {($column + $row) % 2} continue
    set net [expr {$column % 2 ? "VSS" : "VDD"}]
    set lattice [list [expr {$bump_start + $column * $bump_pitch / 2}] [expr {$bump_start + $row * $bump_pitch / 2}]]
    set pad [bump_on_die {*}$lattice]
    if {[bump_shift $lattice $pad] > $bump_size / 2} continue
    dict lappend pads $net $pad
  }
}

# Largest distance, along x or y, from a point of an edge to the nearest pad
# of each rail
set edges [list [list 0 0 $die_width 0] [list $die_width 0 $die_width $notch_y] \
  [list $notch_x $notch_y $die_width $notch_y] [list $notch_x $notch_y $notch_x $die_height] \
  [list 0 $die_height $notch_x $die_height] [list 0 0 0 $die_height]]
foreach net {VDD VSS} {
  set worst 0.0
  foreach edge $edges {
    lassign $edge x0 y0 x1 y1
    set steps [expr {int(ceil(max(abs($x1 - $x0), abs($y1 - $y0)) / 2.0))}]
    for {set step 0} {$step <= $steps} {incr step} {
      set x [expr {$x0 + ($x1 - $x0) * $step / double($steps)}]
      set y [expr {$y0 + ($y1 - $y0) * $step / double($steps)}]
      set nearest [tcl::mathfunc::min {*}[lmap pad [dict get $pads $net] { bump_shift [list $x $y] $pad }]]
      set worst [expr {max($worst, $nearest)}]
    }
  }
  puts [format "Bumps: %s pads no farther than %.1f um from any edge point" $net $worst]
  if {$worst > $bump_pitch} {
    error "bumps: an edge point lies [format %.1f $worst] um from the nearest $net pad, over the pitch"
  }
}

set sources [open $out_dir/power_sources.toml w]
set bumps [open $out_dir/bumps.csv w]
puts $sources "# Generated by flow/jec_top/pdn.tcl from the bump array, and committed as"
puts $sources "# signoff/jec_top.sources.toml for the sign-off's static drop."
puts $sources "\[power\]"
foreach net {VDD VSS} {
  set straps [lmap box [concat {*}[lmap wire [[$block findNet $net] getSWires] { $wire getWires }]] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
    set box
  }]
  set points {}
  foreach pad [dict get $pads $net] {
    lassign $pad x y
    puts $bumps [format "%s,%.3f,%.3f,%.1f" $net $x $y $bump_size]
    foreach box $straps {
      set strap_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      if {abs($strap_x - $x) > $bump_size / 2} continue
      for {set point_y [expr {$y - $bump_size / 2 + $point_step / 2}]} {$point_y < $y + $bump_size / 2} \
        {set point_y [expr {$point_y + $point_step}]} {
        if {$point_y * $dbu < [$box yMin] || $point_y * $dbu > [$box yMax]} continue
        lappend points [format {["M9", %.3f, %.3f]} $strap_x $point_y]
      }
    }
  }
  puts $sources "sources.$net = \[\n  [join $points ",\n  "]\n\]"
  puts "Bumps: [llength [dict get $pads $net]] pads and [llength $points] feed points on $net"
}
close $sources
close $bumps
