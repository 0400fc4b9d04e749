source $::env(LEVEL_DIR)/setup.tcl
source $::env(LEVEL_DIR)/scan.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0
set report [open $::env(REPORT) w]

proc result {ok text} {
  global failures report
  set line "[expr {$ok ? {pass} : {FAIL}}]  $text"
  puts $report $line
  puts $line
  if {!$ok} {
    incr failures
  }
}

proc um {value} {
  expr {$value / double($::dbu)}
}

# UTILIZATION
# Synthesized cell area over the core, as the floor plan was sized.
set netlist [open $::env(NETLIST)]
set text [read $netlist]
close $netlist
set synth_area 0.0
foreach {match cell} [regexp -all -inline -line {^\s*(\S+_ASAP7_75t_\S+)\s} $text] {
  set master [[ord::get_db] findMaster $cell]
  set synth_area [expr {$synth_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set ratio [expr {$synth_area / $core_area}]
result [expr {abs($ratio - $utilization) <= 0.005}] \
  [format "utilization %.2f%% (synthesized %.1f um2 over core %.1f um2), target %.0f%%" \
    [expr {100 * $ratio}] $synth_area $core_area [expr {100 * $utilization}]]

# Placed cells over the same core, taps, spares and their tie cells
# included. Fill and decap cells are left out, since a placed layout has none
# and a routed one is full of them.
set placed_area 0.0
set spare_area 0.0
set spare_cells 0
set taps 0
set fillers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch [$master getType] {
    CORE_SPACER {
      incr fillers
      continue
    }
    CORE_WELLTAP {
      incr taps
    }
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set placed_area [expr {$placed_area + $area}]
  if {[string match spare_* [$inst getName]] || [string match sparetie_* [$inst getName]]} {
    incr spare_cells
    set spare_area [expr {$spare_area + $area}]
  }
}
set line [format "note  placed utilization %.2f%% (placed %.1f um2 over core %.1f um2, with %d taps and %d spare and tie cells of %.1f um2, %d fill cells left out)" \
  [expr {100 * $placed_area / $core_area}] $placed_area $core_area $taps $spare_cells $spare_area $fillers]
puts $report $line
puts $line

# CORE
set aspect [expr {double([$core dx]) / [$core dy]}]
result [expr {$aspect > 0.95 && $aspect < 1.05}] [format "core %.3f x %.3f um, aspect %.3f" [um [$core dx]] [um [$core dy]] $aspect]
set site_dbu [expr {round($site_width * $dbu)}]
set row_dbu [expr {round($row_height * $dbu)}]
result [expr {[$core dx] % $site_dbu == 0 && [$core dy] % (2 * $row_dbu) == 0}] \
  "core width in whole sites, height in an even number of rows"

# KEEP-OUTS
# The tile holds no macros and no blockages, and no cell sits in the margin
# outside the core.
set macros 0
set outside 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr outside
  }
}
result [expr {$macros == 0}] "$macros macros"
result [expr {$outside == 0}] "$outside cells outside the core"
result [expr {[llength [$block getBlockages]] == 0}] "[llength [$block getBlockages]] placement blockages"

# ROUTING LAYERS
set top_level [[[[ord::get_db] getTech] findLayer M5] getRoutingLevel]
result [expr {$max_routing_layer eq "M5"}] "signal routing up to $max_routing_layer"
set high 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [$wire getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        incr high
      }
    }
  }
}
result [expr {$high == 0}] "$high supply shapes above M5"

# PINS
set signal_pins {}
set wrong_side {}
set wrong_layer {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne "M5"} {
          lappend wrong_layer $name
        }
        continue
      }
      dict set signal_pins $name [expr {([$box xMin] + [$box xMax]) / 2}]
      if {[$box yMax] != [$die yMax]} {
        lappend wrong_side $name
      }
      if {$layer ni $pin_layers} {
        lappend wrong_layer $name
      }
    }
  }
}
result [expr {[llength $wrong_side] == 0}] \
  "[dict size $signal_pins] signal pins, [llength $wrong_side] off the north edge [lrange $wrong_side 0 4]"
result [expr {[llength $wrong_layer] == 0}] \
  "pins on $pin_layers and supply pins on M5, [llength $wrong_layer] elsewhere [lrange $wrong_layer 0 4]"

# Buses in order from west to east, and clock, reset and scan at the middle
proc span {pins pattern} {
  set places [dict values [dict filter $pins key $pattern]]
  list [tcl::mathfunc::min {*}$places] [tcl::mathfunc::max {*}$places]
}
set previous_end -1
foreach pattern {cand_* tree_stream* res_*} {
  lassign [span $signal_pins $pattern] start end
  result [expr {$start > $previous_end}] "bus $pattern east of the bus before"
  set previous_end $end
}
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set farthest 0
foreach name {clk rst_n scan_en scan_in scan_out} {
  set farthest [expr {max($farthest, abs([dict get $signal_pins $name] - $middle))}]
}
result [expr {[um $farthest] <= 1.0}] [format "clock, reset and scan within %.2f um of the middle" [um $farthest]]
set disordered {}
foreach {name x} $signal_pins {
  if {![regexp {^(.+)\[(\d+)\]$} $name -> bus bit] || $bit == 0} continue
  set before "$bus\[[expr {$bit - 1}]\]"
  if {[dict exists $signal_pins $before] && [dict get $signal_pins $before] >= $x} {
    lappend disordered $name
  }
}
result [expr {[llength $disordered] == 0}] "buses in bit order, [llength $disordered] bits out of order [lrange $disordered 0 4]"

# SCAN CHAIN
# Loads of a net past buffers and inverters, as INSTANCE/PIN or port:NAME
proc loads_through_repeaters {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[loads_through_repeaters [$output getNet]]
        }
      }
    } else {
      lappend found [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found port:[$bterm getName]
    }
  }
  return $found
}

# Spare flops hold clock, scan enable, scan input and data on tie cells and
# stay off the chain. One that is not fully tied counts as a scan flop.
proc on_tie {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return 0
  }
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getType] in {CORE_TIELOW CORE_TIEHIGH}} {
      return 1
    }
  }
  return 0
}

set scan_flops 0
set plain_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    set tied [expr {[string match spare_* [$inst getName]]}]
    foreach pin {CLK SE SI D} {
      set tied [expr {$tied && [on_tie $inst $pin]}]
    }
    if {$tied} {
      incr spare_flops
    } else {
      incr scan_flops
    }
  } elseif {[string match {D[FHL][FL]*} [[$inst getMaster] getName]]} {
    incr plain_flops
  }
}
result [expr {$plain_flops == 0}] \
  "$scan_flops scan flops, $plain_flops flops or latches without scan, $spare_flops tied spare flops left out"

# Follow the chain from scan_in to scan_out.
set net [[$block findBTerm $scan_input] getNet]
set visited {}
set chain_end ""
while {1} {
  set next [loads_through_repeaters $net]
  set scan_loads [lsearch -all -inline $next */SI]
  if {"port:$scan_output" in $next} {
    set chain_end $scan_output
    break
  }
  if {[llength $scan_loads] != 1} {
    set chain_end "[llength $scan_loads] SI pins after [dict size $visited] flops"
    break
  }
  set flop [$block findInst [file dirname [lindex $scan_loads 0]]]
  if {[dict exists $visited [$flop getName]]} {
    set chain_end "a loop at [$flop getName]"
    break
  }
  dict set visited [$flop getName] 1
  set net [[$flop findITerm QN] getNet]
}
result [expr {$chain_end eq $scan_output && [dict size $visited] == $scan_flops && $scan_flops > 0}] \
  "one chain $scan_input to $chain_end through [dict size $visited] of $scan_flops scan flops"

# Every SE pin hangs on a tree of buffers from scan_en, whose port drives
# buffers alone. Hold repair after placement adds HB buffers to the tree.
set enable_net [[$block findBTerm $scan_enable] getNet]
set enable_pins [lsearch -all -inline [loads_through_repeaters $enable_net] */SE]
set clock_gates [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] ICG*]]
result [expr {[llength $enable_pins] == $scan_flops + $clock_gates}] \
  "$scan_enable reaches [llength $enable_pins] SE pins of $scan_flops flops and $clock_gates clock gates"
set port_loads [lmap iterm [$enable_net getITerms] {[$iterm getInst] getMaster}]
set unbuffered [llength [lsearch -all -not -regexp [lmap master $port_loads {$master getName}] {^(BUF|HB)}]]
result [expr {$unbuffered == 0}] "$scan_enable port drives [llength $port_loads] buffers and $unbuffered other pins"

close $report
if {$failures} {
  puts "Floor plan check: $failures failed"
  exit 1
}
puts "Floor plan check: all passed"
