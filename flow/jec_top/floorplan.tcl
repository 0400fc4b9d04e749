source flow/jec_top/setup.tcl
source flow/common/kit.tcl
read_verilog $::env(NETLIST)
link_design $design
source flow/common/checks.tcl
read_checked_sdc $sdc_file
source flow/common/settings.tcl
set out_dir $::env(OUT_DIR)

set block [ord::get_db_block]
proc microns {dbu} { ord::dbu_to_microns $dbu }
proc snap {value grid} { format %.3f [expr {round($value / $grid) * $grid}] }

# GRID OF TILES
# Five columns east of the west band and four rows, less the 2 x 2 under the
# notch. Every size below follows from the tile's abstract.
set tile [[ord::get_db] findMaster $tile_master]
set tile_width [microns [$tile getWidth]]
set tile_height [microns [$tile getHeight]]

# The pitch is rounded down to the grid, so that no channel is wider than the
# specification's 12 um.
set column_pitch [expr {floor(($tile_width + $column_channel) / $x_grid) * $x_grid}]
set column_x {}
for {set column 0} {$column < 5} {incr column} {
  lappend column_x [snap [expr {$west_band + $band_channel + $column * $column_pitch}] $x_grid]
}
set row_y [list [snap $south_margin $y_grid]]
foreach channel [list $lower_channel $middle_channel $upper_channel] {
  lappend row_y [snap [expr {[lindex $row_y end] + $tile_height + $channel}] $y_grid]
}

# OUTLINE
# The notch's west edge is put in the middle of the channel between columns 2
# and 3, and its south edge falls in the middle channel because the margins
# and the outer row channels are equal.
set notch_channel_middle [expr {[lindex $column_x 2] + $tile_width + $column_channel / 2.0}]
set die_width [snap [expr {$notch_channel_middle / (1.0 - $notch_width)}] [expr {$x_grid / (1.0 - $notch_width)}]]
set die_height [snap [expr {[lindex $row_y 3] + $tile_height + $north_margin}] [expr {$y_grid / $notch_height}]]
set notch_x [format %.3f [expr {$die_width * (1.0 - $notch_width)}]]
set notch_y [format %.3f [expr {$die_height * (1.0 - $notch_height)}]]

if {$notch_x <= [lindex $column_x 2] + $tile_width || $notch_x >= [lindex $column_x 3]} {
  error "notch edge x = $notch_x is not inside the channel between columns 2 and 3"
}
if {$notch_y <= [lindex $row_y 1] + $tile_height || $notch_y >= [lindex $row_y 2]} {
  error "notch edge y = $notch_y is not inside the channel between rows 1 and 2"
}

set die_outline [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
set inner_right [expr {$die_width - $core_margin}]
set inner_notch_x [expr {$notch_x - $core_margin}]
set inner_notch_y [expr {$notch_y - $core_margin}]
set inner_top [expr {$die_height - $core_margin}]
set core_outline [list $core_margin $core_margin $inner_right $core_margin $inner_right $inner_notch_y \
  $inner_notch_x $inner_notch_y $inner_notch_x $inner_top $core_margin $inner_top]

initialize_floorplan -die_area $die_outline -core_area $core_outline -site $site
source $tracks_file
source flow/common/layers.tcl

# TILES
# Rows 0 and 2 stand upright and rows 1 and 3 are mirrored, so that the pins
# on every tile's north edge face a row channel.
proc tile_place {index} {
  set group [expr {$index / 4}]
  if {$group < 3} {
    return [list $group [expr {$index % 4}]]
  }
  return [list [expr {3 + $index % 2}] [expr {($index - 12) / 2}]]
}

set tiles [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_master} continue
  $inst getName
}]]
if {[llength $tiles] != 16} {
  error "expected 16 instances of $tile_master, found [llength $tiles]"
}
foreach name $tiles {
  regexp {u_tile_(\d+)$} $name -> index
  lassign [tile_place $index] column row
  set orientation [expr {$row % 2 == 0 ? "R0" : "MX"}]
  place_macro -macro_name $name -location [list [lindex $column_x $column] [lindex $row_y $row]] \
    -orientation $orientation -exact
}

# SRAMS
# The macros are mirrored so that their pins, all on one edge, face east
# toward the stream register, and stacked at mid height in the west band. An
# origin on the M4 pitch keeps their M4 pins on the tracks.
set srams [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  $inst getName
}]]
set sram [[ord::get_db] findMaster $sram_master]
set sram_height [microns [$sram getHeight]]
# The lowest pin of an SRAM lies 48 nm above its edge, so two abutting macros
# leave no room for its wire: the stack keeps ten M4 tracks between them.
set sram_gap 0.48
set sram_y [snap [expr {$notch_y - ([llength $srams] * $sram_height + $sram_gap) / 2.0}] 0.048]
set sram_bottom $sram_y
foreach name $srams {
  place_macro -macro_name $name -location [list $sram_west_gap $sram_y] -orientation MY -exact
  set sram_top [expr {$sram_y + $sram_height}]
  set sram_y [snap [expr {$sram_top + $sram_gap}] 0.048]
}

# SCAN FLOPS
# Swapped ahead of the fences, which collect their cells by name.
source flow/jec_top/scan.tcl
source flow/common/scan.tcl
swap_scan_flops $scan_twins $scan_enable

# HALF HUB FENCES
# Each half hub stays in its row channel beside the tiles that it feeds, and
# the output stage at the east end of the upper channel, next to the result
# pins. Each fence also takes the near half of the column channels on either
# side, along the whole height of the tiles above and below the row channel,
# for the hub registers, the trunk isolation gates and their repeaters. At
# depth 4 shorter stubs crowd the row channels and their pin fields: stubs of
# three quarters and of a quarter of a tile left 833 and 3,100 gcells of
# overflow at global route, against 275 with whole ones. The fences must not
# overlap, so the upper hub of group 2 has no east stub: the output stage
# takes the channel's end beyond its tiles. They are inclusive, so repeaters
# and clock buffers can still use the channels.
set lower_channel_box [list [expr {[lindex $row_y 0] + $tile_height + $macro_halo}] [expr {[lindex $row_y 1] - $macro_halo}]]
set upper_channel_box [list [expr {[lindex $row_y 2] + $tile_height + $macro_halo}] [expr {[lindex $row_y 3] - $macro_halo}]]
set stub_length $tile_height
# The output stage (27 cells, 11 um2 in run r19) takes the end of the upper
# channel east of column 2, between the tile's halo and the notch edge with
# its result pins. A fence of 12 um there (r19) covered the last 7 um of the
# pin field of tiles 10 and 11, so that group 2's hub registers for those
# pins stood elsewhere, and the route left its worst knot of shorts beside
# it.
set output_west [expr {[lindex $column_x 2] + $tile_width + $macro_halo}]

# Boxes of one fence: the row channel from left to right, and a stub in each
# column channel whose tile edge is given, on the side away from that tile.
proc fence_boxes {left right channel west_edge east_edge} {
  global stub_length macro_halo
  lassign $channel bottom top
  set boxes [list [list $left $bottom $right $top]]
  set stub_bottom [expr {$bottom - $stub_length}]
  set stub_top [expr {$top + $stub_length}]
  if {$west_edge ne ""} {
    lappend boxes [list $left $stub_bottom [expr {$west_edge - $macro_halo}] $stub_top]
  }
  if {$east_edge ne ""} {
    lappend boxes [list [expr {$east_edge + $macro_halo}] $stub_bottom $right $stub_top]
  }
  return $boxes
}
# Neighbouring fences meet in the middle of the column channel between them.
set column_gap [expr {[lindex $column_x 1] - [lindex $column_x 0] - $tile_width}]
proc group_fence {first last channel {right ""}} {
  global column_x tile_width column_gap
  set west_edge [lindex $column_x $first]
  set east_edge [expr {[lindex $column_x $last] + $tile_width}]
  set left [expr {$west_edge - $column_gap / 2.0}]
  if {$right eq ""} {
    set right [expr {$east_edge + $column_gap / 2.0}]
    return [fence_boxes $left $right $channel $west_edge $east_edge]
  }
  fence_boxes $left $right $channel $west_edge ""
}

set fences [list \
  u_hub_lower_0 [group_fence 0 0 $lower_channel_box] \
  u_hub_lower_1 [group_fence 1 1 $lower_channel_box] \
  u_hub_lower_2 [group_fence 2 2 $lower_channel_box] \
  u_hub_lower_3 [group_fence 3 4 $lower_channel_box] \
  u_hub_upper_0 [group_fence 0 0 $upper_channel_box] \
  u_hub_upper_1 [group_fence 1 1 $upper_channel_box] \
  u_hub_upper_2 [group_fence 2 2 $upper_channel_box $output_west] \
  u_output_stage [fence_boxes $output_west [expr {$notch_x - $core_margin}] $upper_channel_box "" ""]]

# STREAM REGISTER FENCES
# Each trunk's stream register stays in the west band, in the strip between
# the SRAMs' pins and the first column's fence and in the corner beyond the
# SRAM stack next to its own row channel. Left free, both copies were drawn
# toward their loads into the middle channel beside group 1, where global
# routing then overflowed.
set sram_width [microns [$sram getWidth]]
set strip_west [expr {$sram_west_gap + $sram_width + $macro_halo}]
set strip_east [expr {[lindex $column_x 0] - $column_channel / 2.0}]
set corner_west [expr {$sram_west_gap + $sram_width / 2.0}]
set lower_corner_bottom [expr {[lindex $row_y 0] + $tile_height - $lower_channel / 2.0}]
set upper_corner_top [expr {[lindex $row_y 3] + $upper_channel / 2.0}]
lappend fences \
  u_stream_reg_lower [list [list $strip_west $core_margin $strip_east $notch_y] \
    [list $corner_west $lower_corner_bottom $strip_west [expr {$sram_bottom - $macro_halo}]]] \
  u_stream_reg_upper [list [list $strip_west $notch_y $strip_east [expr {$die_height - $core_margin}]] \
    [list $corner_west [expr {$sram_top + $macro_halo}] $strip_west $upper_corner_top]]

foreach {unit boxes} $fences {
  set members [lmap inst [$block getInsts] {
    if {![string match "$unit\[./\]*" [$inst getName]]} continue
    set inst
  }]
  if {![llength $members]} {
    puts "Fence: no cells of $unit, left without a fence"
    continue
  }
  set region [odb::dbRegion_create $block $unit]
  $region setRegionType INCLUSIVE
  set area 0.0
  foreach box $boxes {
    lassign $box left bottom right top
    odb::dbBox_create $region [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom] \
      [ord::microns_to_dbu $right] [ord::microns_to_dbu $top]
    set area [expr {$area + ($right - $left) * ($top - $bottom)}]
  }
  set group [odb::dbGroup_create $region $unit]
  foreach inst $members { $group addInst $inst }
  puts [format "Fence: %s, %d cells in %d boxes of %.0f um2 from x %.1f to %.1f" $unit [llength $members] \
    [llength $boxes] $area [lindex $boxes 0 0] [lindex $boxes 0 2]]
}

# TRUNK GATES
# Synthesis flattens the isolation gates, so each is found as the cell that
# drives a stream bit of the first half hub past group 0, through buffers and
# inverters. It joins that half hub's fence, just past group 0's tap, with
# the enable registers of its banks.
foreach {first_hub trunk} {u_hub_lower_1 lower u_hub_upper_1 upper} {
  set group [$block findGroup $first_hub]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string first $first_hub.tile_stream [$inst getName]] != 0} continue
    set net [[$inst findITerm D] getNet]
    while {1} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} break
      set net [[$driver findITerm A] getNet]
    }
    if {$driver ne "" && $driver ni $gates} {
      lappend gates $driver
    }
  }
  set enables [lmap inst [$block getInsts] {
    if {![string match "u_trunk_$trunk.pass*" [$inst getName]]} continue
    set inst
  }]
  foreach gate [concat $gates $enables] {
    $group addInst $gate
  }
  puts "Fence: [llength $gates] isolation gates and [llength $enables] enable registers of the $trunk trunk\
    in $first_hub"
}

# ROWS AND TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

puts [format "Floorplan: die %.3f x %.3f um, notch from x %.3f and y %.3f" $die_width $die_height $notch_x $notch_y]
puts "Floorplan: tile $tile_width x $tile_height um, columns at x $column_x, rows at y $row_y"

# PINS, POWER GRID AND CHECKS
source flow/jec_top/pins.tcl
source flow/jec_top/pdn.tcl
check_macros
check_supplies {VDD VSS} 0
source flow/jec_top/fences.tcl
check_fences $block $out_dir/fences.rpt

write_db $out_dir/floorplan.odb
write_def $out_dir/floorplan.def
