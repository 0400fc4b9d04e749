# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 join M5 straps in the bands and channels. M6 and M7 run
# over everything, tiles included, under the M8 and M9 mesh that takes the
# bumps. The deck wants wider cut spacing than pdngen's default arrays in V6
# and V8, hence the cut pitches.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 5.4 -offset 1.5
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
# A tile brings its own M5 straps as pins, which the M6 straps cross.
define_pdn_grid -name tiles -macro -cells $tile_master -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M5 M6}

# SRAMS
# The SRAM's supply pins are M4 bars across its whole width, which M5 straps
# cross clear of the pin edge.
define_pdn_grid -name srams -macro -cells $sram_master -voltage_domains CORE -halo $macro_halo
add_pdn_stripe -grid srams -layer M5 -width 0.12 -pitch 5.4 -offset 2.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen

# BUMPS
# Each rail is fed from its own square array of pads on M9, and the VSS array
# sits half a pitch off the VDD array in both directions. The two arrays are
# centred on the die, and a pad that does not lie wholly on it is left out.
# Sign-off takes as sources the points of each pad's own M9 straps that lie
# under it, every 4 um along the strap.
set bump_pitch 40.0
set bump_size 16.0
set point_step 4.0
set dbu [$block getDbUnitsPerMicron]
proc on_die {x y half} {
  global die_width die_height notch_x notch_y
  if {$x - $half < 0 || $y - $half < 0 || $x + $half > $die_width || $y + $half > $die_height} {
    return 0
  }
  expr {!($x + $half > $notch_x && $y + $half > $notch_y)}
}
proc first_bump {length} {
  global bump_pitch bump_size
  set steps [expr {floor(($length - $bump_size) / ($bump_pitch / 2))}]
  expr {($length - $steps * $bump_pitch / 2) / 2}
}
set first_x [first_bump $die_width]
set first_y [first_bump $die_height]

set sources [open $out_dir/power_sources.toml w]
set bumps [open $out_dir/bumps.csv w]
puts $sources "\[power\]"
foreach {net offset} [list VDD 0 VSS [expr {$bump_pitch / 2}]] {
  set straps [lmap box [concat {*}[lmap wire [[$block findNet $net] getSWires] { $wire getWires }]] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
    set box
  }]
  set points {}
  set pads 0
  for {set x [expr {$first_x + $offset}]} {$x < $die_width} {set x [expr {$x + $bump_pitch}]} {
    for {set y [expr {$first_y + $offset}]} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
      if {![on_die $x $y [expr {$bump_size / 2}]]} continue
      incr pads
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
  }
  puts $sources "sources.$net = \[\n  [join $points ",\n  "]\n\]"
  puts "Bumps: $pads pads and [llength $points] feed points on $net"
}
close $sources
close $bumps
