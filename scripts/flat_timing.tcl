# LIBRARIES
# Both levels use the same cells, and the SRAM has its typical view only.
source flow/jec_tile/setup.tcl
set corner $::env(CORNER)
set report_file $::env(REPORT)
foreach lib [concat [dict get $corner_liberty_files $corner] [list $lib_dir/fakeram7_64x256.lib]] {
  read_liberty $lib
}

# NETLISTS
# The tile's own netlist takes the place of its timing view, so the tiles'
# registers and clock trees are timed flat with the top.
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier jec_top
set tiles [lsort -dictionary [lmap cell [get_cells u_tile_*] { get_full_name $cell }]]
if {[llength $tiles] != 16} {
  error "flat: [llength $tiles] tiles linked, 16 expected"
}
foreach tile $tiles {
  if {![get_property [get_cells $tile] is_hierarchical]} {
    error "flat: $tile is a leaf cell, not the tile's netlist"
  }
}

# PARASITICS
read_spef $::env(TOP_SPEF)
foreach tile $tiles {
  read_spef -path $tile $::env(TILE_SPEF)
}

# CONSTRAINTS
# The top's constraints give both clocks, the derates and the ports. The
# tile's constraints give the same core clock and derates, and its port
# budgets have no meaning once the tile is timed flat.
read_sdc constraints/jec_top.sdc

# TILE CLOCKS
# The tile's constraints must give the core clock as the top's do, since the
# top's clock and derates time the tile's cells here.
set tile_sdc [open constraints/jec_tile.sdc]
set tile_constraints [read $tile_sdc]
close $tile_sdc
if {![regexp {create_clock -name clk -period (\S+)} $tile_constraints -> tile_period]
    || $tile_period != [get_property [get_clocks clk] period]} {
  error "flat: the tile's clock period differs from the top's"
}
foreach check {setup hold} {
  if {![regexp "set_clock_uncertainty -$check (\\S+)" $tile_constraints -> tile_value]} {
    error "flat: the tile's constraints give no $check uncertainty"
  }
  dict set tile_uncertainty $check $tile_value
}
set top_sdc [open constraints/jec_top.sdc]
set top_constraints [read $top_sdc]
close $top_sdc
foreach line [regexp -all -inline -line {^set_timing_derate .*$} $tile_constraints] {
  if {[string first $line $top_constraints] < 0} {
    error "flat: the top's constraints lack the tile's derate: $line"
  }
}

# The top has no clock tree yet. Inside each tile the clock runs through the
# tile's own tree, as a clock of its own that starts at the tile's root
# buffers with no latency. The top's tree will drive those with a slew like
# that at the tile's own leaves.
set roots {}
foreach tile $tiles {
  set tile_roots [lmap pin [get_pins -of_objects [get_nets $tile/clk] -filter "direction == input"] {
    if {[get_property $pin is_hierarchical]} continue
    set pin
  }]
  regexp {(\d+)$} $tile -> index
  create_generated_clock -name tile_clk_$index -source [get_ports clk] -divide_by 1 $tile_roots
  lappend roots {*}$tile_roots
}
set tile_clocks [get_clocks tile_clk_*]
set_propagated_clock $tile_clocks
set_clock_uncertainty -setup [dict get $tile_uncertainty setup] $tile_clocks
set_clock_uncertainty -hold [dict get $tile_uncertainty hold] $tile_clocks

set tile_clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[string match u_tile_* [get_full_name $pin]]} {
    lappend tile_clock_pins $pin
  }
}
if {![llength $tile_clock_pins]} {
  error "flat: no registers found inside the tiles"
}
set leaf_slew [tcl::mathfunc::max {*}[lmap pin $tile_clock_pins { get_property $pin slew_max }]]
set_assigned_transition -rise -fall $leaf_slew $roots

# The top's registers are clocked at the mean arrival at the tiles'
# registers, where the tile's port budgets count from and to which the top's
# tree will be balanced.
set arrivals [lmap pin $tile_clock_pins {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}
}]
set mean_latency [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set_clock_latency $mean_latency [get_clocks clk]

# PARASITICS CHECK
# A net without parasitics on a crossing path would flatter it, so the paths
# below are checked against this list.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated [dict create]
foreach line [split $annotation "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match Found* $line]} {
    dict set unannotated $line 1
  }
}

# CROSSING PATHS
# Into the tiles from the half hub registers, and out of the tiles to the
# half hub result registers. Scan ports go straight to top ports and are left
# out, and so is the clock.
set delay [dict get {SS max FF min} $corner]
set check [dict get {max setup min hold} $delay]
proc tile_pins {tile direction} {
  get_pins $tile/* -filter "direction == $direction && name !~ scan* && name != clk"
}
set report [open $report_file w]
puts $report [format "Corner %s, %s, tile clock root slew %.1f ps, tile register latency %.1f ps mean" \
  $corner $check $leaf_slew $mean_latency]
set groups {}
foreach {group direction hub_end} {into input startpoint out_of output endpoint} {
  set worst {}
  foreach tile $tiles {
    set ends [find_timing_paths -through [tile_pins $tile $direction] -path_delay $delay -group_path_count 1]
    if {![llength $ends]} {
      error "flat: no $check path $group $tile"
    }
    set path_end [lindex [lsort -real -command {apply {{a b} {
      expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
    }}} $ends] 0]
    set hub_register [get_full_name [get_property $path_end $hub_end]]
    if {![string match u_hub_* $hub_register]} {
      error "flat: the worst $check path $group $tile has $hub_register at its far end, not a half hub register"
    }
    foreach point [get_property $path_end points] {
      if {[dict exists $unannotated [get_full_name [get_property $point pin]]]} {
        error "flat: [get_full_name [get_property $point pin]] on a path $group $tile has no parasitics"
      }
    }
    lappend worst [list [get_property $path_end slack] $tile $path_end]
  }
  dict set groups $group [lsort -real -index 0 $worst]
  lassign [lindex [dict get $groups $group] 0] slack tile path_end
  puts $report [format "Worst %s slack %s the tiles %.1f ps (%s, %s to %s)" $check [string map {_ " "} $group] \
    $slack $tile [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

# PORT BUDGETS
# For each tile's worst setup path, the time spent outside the tile against
# the 450 ps that the tile's constraints leave outside. Into a tile it runs
# from the hub register's clock to the tile pin, and out of a tile from the
# tile pin to the end of the cycle, less the uncertainty and the slack.
set budget 450.0
if {$check eq "setup"} {
  set period [get_property [get_clocks clk] period]
  set uncertainty [dict get $tile_uncertainty setup]
  puts $report [format "\n%-10s %-9s %9s %9s %9s %9s" Direction Tile Slack Inside Outside Budget]
  dict for {group worst} $groups {
    foreach entry $worst {
      lassign $entry slack tile path_end
      set tile_arrivals {}
      foreach point [get_property $path_end points] {
        if {[string first $tile/ [get_full_name [get_property $point pin]]] == 0} {
          lappend tile_arrivals [get_property $point arrival]
        }
      }
      if {$group eq "into"} {
        set outside [expr {[lindex $tile_arrivals 0] - $mean_latency}]
        set inside [expr {$period - $uncertainty - $outside - $slack}]
      } else {
        set inside [expr {[lindex $tile_arrivals end] - $mean_latency}]
        set outside [expr {$period - $uncertainty - $inside - $slack}]
      }
      puts $report [format "%-10s %-9s %9.1f %9.1f %9.1f %9.1f" [string map {_ " "} $group] $tile \
        $slack $inside $outside $budget]
    }
  }
}

# WORST PATHS
foreach {group direction} {into input out_of output} {
  lassign [lindex [dict get $groups $group] 0] slack tile
  with_output_to_variable paths {
    report_checks -through [tile_pins $tile $direction] -path_delay $delay -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1
  }
  puts $report "\n[string toupper [string map {_ " "} $group]] THE TILES\n$paths"
}
close $report
