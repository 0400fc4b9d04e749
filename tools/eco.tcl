# ECO ON A ROUTED LAYOUT
# laypnr's own commands for the last repairs of a routed top, beside the
# route checks of tools/routing.tcl.

# finish_route mends the router's markers where it can and returns how many
# are left.
proc finish_markers {} {
  finish_route
}

# laypnr repairs hold and setup, routes and extracts in rounds, and takes
# back a round that makes timing worse. Its own repair of slew and load is
# left out: on run r26's routed top it found 1,082 slew violations and 4,204
# long wires where the timer read 28 pins over the limit, and its rounds
# took setup from +143 ps to +1 ps. The long wires are split by the stage
# itself. On a layout that still has router markers, the extraction keeps
# its result despite them.
proc repair_routed {hold_margin rules top_layer {markers 0}} {
  set extract_args [list -ext_model_file $rules]
  if {$markers} {
    lappend extract_args -allow_connection_faults
  }
  repair_routed_timing -hold_margin $hold_margin -skip_design \
    -extract_args $extract_args \
    -route_args [list -top_routing_layer $top_layer]
}

# Extraction of a layout that may still have router markers, for timing only
proc extract_with_markers {rules markers} {
  if {$markers} {
    extract_parasitics -ext_model_file $rules -allow_connection_faults
  } else {
    extract_parasitics -ext_model_file $rules
  }
}

# Markers of a router report: a list of {type nets layer x1 y1 x2 y2}.
proc read_markers {file_name} {
  set file [open $file_name]
  set markers {}
  set type {}
  set nets {}
  foreach line [split [read $file] "\n"] {
    if {[regexp {^violation type: (\S+)} $line -> type]} {
      set nets {}
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> srcs]} {
      set nets {}
      foreach src $srcs {
        if {[regexp {^net:(.+)$} $src -> name]} {
          lappend nets $name
        }
      }
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
                 $line -> x1 y1 x2 y2 layer]} {
      lappend markers [list $type $nets $layer $x1 $y1 $x2 $y2]
    } elseif {[string trim $line] ne {} && ![regexp {^\s*(srcs|bbox)} $line]} {
      error "markers: unread line in $file_name: $line"
    }
  }
  close $file
  return $markers
}

# Nets whose pins lie within reach (um) of a marker, and the marker's own.
proc marker_nets {block markers reach} {
  set dbu [$block getDbUnitsPerMicron]
  set nets [dict create]
  set windows {}
  foreach marker $markers {
    lassign $marker type names layer x1 y1 x2 y2
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "markers: no net $name"
      }
      dict set nets $name $net
    }
    lappend windows [list [expr {round(($x1 - $reach) * $dbu)}] [expr {round(($y1 - $reach) * $dbu)}] \
                          [expr {round(($x2 + $reach) * $dbu)}] [expr {round(($y2 + $reach) * $dbu)}]]
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set near {}
    foreach window $windows {
      lassign $window wx1 wy1 wx2 wy2
      if {[$box xMin] <= $wx2 && [$box xMax] >= $wx1 && [$box yMin] <= $wy2 && [$box yMax] >= $wy1} {
        lappend near $window
      }
    }
    if {$near eq {}} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$iterm getBBox]
      foreach window $near {
        lassign $window wx1 wy1 wx2 wy2
        if {[$pin xMin] <= $wx2 && [$pin xMax] >= $wx1 && [$pin yMin] <= $wy2 && [$pin yMax] >= $wy1} {
          dict set nets [$net getName] $net
          break
        }
      }
    }
  }
  return $nets
}

# The router's markers are cleared in rounds: the wires of the nets at each
# marker, and of the nets with pins beside it, are taken out and routed again,
# each round with a wider reach. Returns the markers left.
proc clear_markers {out_dir top_layer rounds} {
  set block [ord::get_db_block]
  set report $out_dir/markers.rpt
  detailed_route -check_only -output_drc $report -verbose 0
  set markers [read_markers $report]
  for {set round 1} {[llength $markers] && $round <= $rounds} {incr round} {
    set nets [marker_nets $block $markers [expr {1.0 * $round}]]
    puts "Markers: round $round, [llength $markers] markers, [dict size $nets] nets routed again"
    global_route -start_incremental
    dict for {name net} $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental
    detailed_route -top_routing_layer $top_layer -output_drc $out_dir/markers_$round.rpt -verbose 1 \
      -first_nets [dict keys $nets]
    finish_markers
    detailed_route -check_only -output_drc $report -verbose 0
    set markers [read_markers $report]
  }
  puts "Markers: [llength $markers] left"
  return [llength $markers]
}
