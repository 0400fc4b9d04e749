source flow/jec_top/setup.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set report_file $::env(REPORT)

proc fail {message} {
  puts "FAIL flat $::mode $::corner: $message"
  exit 1
}

# INPUTS
foreach name {TOP_NETLIST TOP_SPEF TILE_NETLIST TILE_SPEF SDC TILE_SDC} {
  set file $::env($name)
  if {![file isfile $file]} {
    fail "$file ($name) does not exist"
  }
  if {[file size $file] == 0} {
    fail "$file ($name) is empty"
  }
}

# LIBRARIES
# The session has one corner. The tile's timing views are left out, so that
# every tile links as its own netlist.
foreach lib [dict get $corner_liberty_files $corner] {
  if {[string match $tile_master* [file tail $lib]]} continue
  read_liberty $lib
}

# NETLISTS
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {[catch {link_design -hier $design} message]} {
  fail "link_design: $message"
}
set tiles [lsort -dictionary [lmap cell [get_cells -quiet u_tile_*] { get_full_name $cell }]]
if {[llength $tiles] != 16} {
  fail "[llength $tiles] tiles linked, 16 expected"
}
foreach tile $tiles {
  set cell [get_cells $tile]
  if {![get_property $cell is_hierarchical] || [get_property $cell ref_name] ne $tile_master} {
    fail "$tile is linked as a leaf cell, not as the tile's netlist"
  }
}

# PARASITICS
if {[catch {read_spef $::env(TOP_SPEF)} message]} {
  fail "read_spef $::env(TOP_SPEF): $message"
}
foreach tile $tiles {
  if {[catch {read_spef -path $tile $::env(TILE_SPEF)} message]} {
    fail "read_spef -path $tile $::env(TILE_SPEF): $message"
  }
}

# CONSTRAINTS
# The top's clock tree is built, so clk runs from its port through the top's
# tree into each tile's own tree, and the port budgets count from the mean
# arrival at all registers, the tiles' included.
source flow/common/checks.tcl
set ::clock_tree_built 1
if {[catch {read_checked_sdc $::env(SDC)} message]} {
  fail "read_sdc $::env(SDC): $message"
}
set_propagated_clock [all_clocks]

# TILE CONSTRAINTS
# The top's clock and derates now time the tile's cells, so they must be the
# ones that the tile was closed with.
proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}
set tile_constraints [read_text $::env(TILE_SDC)]
set top_constraints [read_text $::env(SDC)]
if {![regexp {create_clock -name clk -period (\S+)} $tile_constraints -> tile_period]
    || $tile_period != [get_property [get_clocks clk] period]} {
  fail "the clock period of $::env(TILE_SDC) differs from that of $::env(SDC)"
}
foreach check {setup hold} {
  set pattern "set_clock_uncertainty -$check (\\S+)"
  if {![regexp $pattern $tile_constraints -> tile_value] || ![regexp $pattern $top_constraints -> top_value]
      || $tile_value != $top_value} {
    fail "the $check uncertainty of $::env(TILE_SDC) differs from that of $::env(SDC)"
  }
}
foreach line [regexp -all -inline -line {^set_timing_derate .*$} $tile_constraints] {
  if {[string first $line $top_constraints] < 0} {
    fail "$::env(SDC) lacks the tile's derate: $line"
  }
}

# PARASITICS CHECK
# Drivers without parasitics are sorted into those held constant by the mode,
# those with no load, and the rest, which are timed as bare pins and fail the
# check above a few.
set max_unannotated 10
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
set constant 0
set unloaded 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set driver [get_pins -quiet $name]
  if {![llength $driver]} {
    set driver [get_ports -quiet $name]
  }
  if {![llength $driver]} {
    fail "report_parasitic_annotation names $name, which is neither a pin nor a port"
  }
  if {[get_property $driver arrival_max_rise] < -1e20 && [get_property $driver arrival_max_fall] < -1e20} {
    incr constant
    continue
  }
  set net [get_nets -quiet -of_objects $driver]
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {![llength $loads]} {
    incr unloaded
    continue
  }
  dict set unannotated $name 1
}
if {[dict size $unannotated] > $max_unannotated} {
  fail "[dict size $unannotated] timed nets have no parasitics (at most $max_unannotated), for instance\
    [join [lrange [dict keys $unannotated] 0 4] {, }]"
}

# SLACK
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
set setup_tns [sta::total_negative_slack -max]
set hold_tns [sta::total_negative_slack -min]
foreach figure {setup_slack hold_slack setup_tns hold_tns} {
  set value [set $figure]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    fail "no figure for [string map {_ " "} $figure] ($value)"
  }
}

# SLACK INSIDE THE TILES
# Paths that end at a tile's register, for comparison with the tile's own
# timing at the same corner
set tile_ends [lmap pin [all_registers -edge_triggered -data_pins] {
  if {![string match u_tile_* [get_full_name $pin]]} continue
  set pin
}]
foreach delay {max min} {
  set ends [find_timing_paths -to $tile_ends -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    fail "no $delay path ends inside the tiles"
  }
  dict set tile_slack $delay [lindex $ends 0]
}

# CLOCK ARRIVALS
# A register's latency is the rising edge's arrival at its clock pin, midway
# between the early and the late path. Clock gates and the SRAMs are not
# counted.
proc latency {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}
}
set groups {}
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
  if {![string match {*DF*} [get_property [get_property $pin instance] ref_name]]} continue
  set name [get_full_name $pin]
  switch -regexp -matchvar match -- $name {
    {^(u_tile_\d+)/} { set group [lindex $match 1] }
    {^u_hub_} { set group hubs }
    default { set group other }
  }
  dict lappend groups $group [latency $pin]
}
foreach tile $tiles {
  if {![dict exists $groups $tile]} {
    fail "no registers on clk inside $tile"
  }
}
foreach group {hubs other} {
  if {![dict exists $groups $group]} {
    fail "no registers on clk in the top's $group"
  }
}
dict for {group values} $groups {
  dict set mean_latency $group [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# CROSSING PATHS
# The worst path into and out of each tile at both checks. Each must be timed
# and must not pass an unannotated driver. The scan pins are left out in
# functional mode, where the top's constraints give the scan ports only a
# nominal budget.
set crossing_filter [dict get {func {name != clk && name !~ scan*} shift {name != clk}} $mode]
proc tile_pins {tile direction} {
  get_pins $tile/* -filter "direction == $direction && $::crossing_filter"
}
proc worst_crossing {tile direction delay} {
  set ends [find_timing_paths -through [tile_pins $tile $direction] -path_delay $delay \
    -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    fail "no $delay path through the $direction pins of $tile"
  }
  set path_end [lindex $ends 0]
  foreach point [get_property $path_end points] {
    set pin [get_full_name [get_property $point pin]]
    if {[dict exists $::unannotated $pin]} {
      fail "$pin on the worst $delay path through the $direction pins of $tile has no parasitics"
    }
  }
  return $path_end
}
proc register_latency {pin} {
  if {[string first / [get_full_name $pin]] < 0} {
    return ""
  }
  set clock_pins [get_pins -quiet -of_objects [get_property $pin instance] -filter "name == CLK"]
  if {![llength $clock_pins]} {
    return ""
  }
  latency $clock_pins
}
set crossings {}
foreach tile $tiles {
  foreach direction {input output} {
    foreach delay {max min} {
      dict set crossings $tile $direction $delay [worst_crossing $tile $direction $delay]
    }
  }
}

# REPORT
set report [open $report_file w]
set failures {}
if {$corner eq "SS" && $setup_slack < 0} {
  lappend failures [format "setup slack %.1f ps" $setup_slack]
}
if {$hold_slack < 0} {
  lappend failures [format "hold slack %.1f ps" $hold_slack]
}
set verdict [expr {[llength $failures] ? "fails on [join $failures {, }]" : "passes"}]
puts $report "Flat timing in mode $mode at $corner $verdict"
puts $report [format "Worst setup slack %.1f ps, total negative slack %.1f ps%s" $setup_slack $setup_tns \
  [expr {$corner eq "SS" ? "" : " (not judged at $corner)"}]]
puts $report [format "Worst hold slack %.1f ps, total negative slack %.1f ps" $hold_slack $hold_tns]
foreach delay {max min} {
  set path_end [dict get $tile_slack $delay]
  puts $report [format "Worst %s slack inside the tiles %.1f ps (%s)" [dict get {max setup min hold} $delay] \
    [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]]]
}
puts $report [format "Parasitics: %d drivers without, %d of them constant, %d without loads, %d timed (at most %d)" \
  [expr {$constant + $unloaded + [dict size $unannotated]}] $constant $unloaded [dict size $unannotated] \
  $max_unannotated]
puts $report [format "Clock latency on clk: hubs %.1f ps, other top registers %.1f ps, tiles %.1f to %.1f ps (means)" \
  [dict get $mean_latency hubs] [dict get $mean_latency other] \
  [tcl::mathfunc::min {*}[lmap tile $tiles { dict get $mean_latency $tile }]] \
  [tcl::mathfunc::max {*}[lmap tile $tiles { dict get $mean_latency $tile }]]]
puts $report ""

# Register latency by group
puts $report [format "%-12s %9s %9s %9s %9s" Registers Count Mean Min Max]
foreach group [concat hubs other $tiles] {
  set values [dict get $groups $group]
  puts $report [format "%-12s %9d %9.1f %9.1f %9.1f" $group [llength $values] [dict get $mean_latency $group] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Crossing slack by tile. Launch and capture give the latency of the
# registers at both ends of the worst setup path.
puts $report "\nCrossing paths, worst slack in ps"
puts $report [format "%-10s %9s %9s %9s %9s   %-19s %-19s" Tile "Into" "Out of" "Into" "Out of" \
  "Into launch/capture" "Out launch/capture"]
puts $report [format "%-10s %9s %9s %9s %9s" "" setup setup hold hold]
set worst {}
foreach tile $tiles {
  set cells {}
  set clocks {}
  foreach delay {max min} {
    foreach direction {input output} {
      set path_end [dict get $crossings $tile $direction $delay]
      set slack [get_property $path_end slack]
      lappend cells [format %.1f $slack]
      if {![dict exists $worst $delay $direction] || $slack < [lindex [dict get $worst $delay $direction] 0]} {
        dict set worst $delay $direction [list $slack $tile]
      }
      if {$delay eq "max"} {
        set launch [register_latency [get_property $path_end startpoint]]
        set capture [register_latency [get_property $path_end endpoint]]
        lappend clocks [expr {$launch ne "" && $capture ne "" ? [format "%.1f/%.1f" $launch $capture] : "port"}]
      }
    }
  }
  puts $report [format "%-10s %9s %9s %9s %9s   %-19s %-19s" $tile {*}$cells {*}$clocks]
}

# Worst paths across the tile boundary
foreach delay {max min} {
  foreach direction {input output} {
    lassign [dict get $worst $delay $direction] slack tile
    set path_end [dict get $crossings $tile $direction $delay]
    puts $report [format "\nWorst %s path %s %s, %.1f ps: %s to %s" [dict get {max setup min hold} $delay] \
      [dict get {input into output {out of}} $direction] $tile $slack \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    with_output_to_variable paths {
      report_checks -through [tile_pins $tile $direction] -path_delay $delay -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1
    }
    puts $report $paths
  }
}

# Worst paths of the whole design
puts $report "\nWorst paths"
foreach delay {max min} {
  with_output_to_variable paths {
    report_checks -path_delay $delay -group_path_count 10 -format end -digits 1
  }
  puts $report $paths
  with_output_to_variable paths {
    report_checks -path_delay $delay -format full_clock_expanded -fields {slew cap fanout} -digits 1
  }
  puts $report $paths
}
close $report

if {[llength $failures]} {
  fail [join $failures {, }]
}
puts "PASS flat $mode $corner"
