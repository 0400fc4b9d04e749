set corners {SS FF}
set ::clock_tree_built 1
set session_db START_DB
source flow/common/session.tcl
set rcx_rules $platform_dir/rcx_patterns.rules
source tools/routing.tcl
source $::env(LEVEL_DIR)/fences.tcl
set dbu [$block getDbUnitsPerMicron]

# START TIMING
read_spef $::env(START_SPEF)
read_checked_sdc $session_sdc
set start_setup [sta::worst_slack -max]
set start_hold [sta::worst_slack -min]
puts "Eco: start, setup slack [format %.1f $start_setup] ps, hold slack [format %.1f $start_hold] ps"

# CONES
# eco_renames holds the registers that synthesis now names by another flop
# type, eco_registers the new registers with a register clocked alike,
# eco_removed the registers that the patch drops, eco_roots each changed
# register pin or output port with the net that its new cone gives it, and
# eco_cells the new cells with their connections.
source $::env(CONES)
set start_status [dict create]
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  dict set start_places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

proc find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name in the routed top"
  }
  return $inst
}

proc source_net {block words} {
  lassign $words kind name pin
  switch $kind {
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    pin {
      set net [[[find_inst $block $name] findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "eco: $name/$pin drives no net"
      }
      return $net
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "eco: no port $name"
      }
      return [$bterm getNet]
    }
  }
  error "eco: unknown source $words"
}

proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] $net
  }
}

remove_fillers
global_route -start_incremental
set touched [dict create]
set dead_nets {}

# RENAMED REGISTERS
# The database keeps a bus index in an instance name escaped, as the DEF
# and SPEF writers expect.
proc database_name {name} {
  string map [list "\[" "\\\[" "\]" "\\\]"] $name
}

foreach pair $eco_renames {
  lassign $pair old_name name
  [find_inst $block $old_name] rename [database_name $name]
}

# REMOVED REGISTERS
# The scan chain closes over each removed flop: whatever its QN fed on the
# chain, directly or through a chain buffer, takes the flop's scan input.
proc chain_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    set master [[[$iterm getInst] getMaster] getName]
    if {$pin eq "SI"} {
      lappend loads $iterm
    } elseif {[string match {BUF*} $master] || [string match {HB*} $master]} {
      set output ""
      foreach other [[$iterm getInst] getITerms] {
        if {[$other isOutputSignal]} { set output [$other getNet] }
      }
      if {$output ne "" && $output ne "NULL" && [llength [chain_loads $output]]} {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

foreach name $eco_removed {
  set inst [find_inst $block $name]
  set scan_input [[$inst findITerm SI] getNet]
  set output [[$inst findITerm QN] getNet]
  foreach load [chain_loads $output] {
    $load disconnect
    $load connect $scan_input
  }
  touch $scan_input
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    lappend dead_nets [$net getName]
    touch $net
  }
  odb::dbInst_destroy $inst
}

# NEW REGISTERS
# A new register takes a spare of its flop's scan twin near the register that
# it is clocked like, or else a new flop beside it. It joins that register's clock net and
# scan enable, and enters the chain just ahead of it.
set spare_reach [expr {round($::env(SPARE_REACH_UM) * $dbu)}]
set used_spares {}

proc nearest_spare {block master sibling reach} {
  global used_spares
  lassign [$sibling getLocation] x y
  set best ""
  set best_distance $reach
  foreach inst [$block getInsts] {
    if {![string match {spare_g*_flop_*} [$inst getName]]} continue
    if {[[$inst getMaster] getName] ne $master || [lsearch -exact $used_spares $inst] >= 0} continue
    lassign [$inst getLocation] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$distance <= $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

set new_insts {}
set spare_registers {}
foreach register $eco_registers {
  lassign $register name cell sibling_name outputs
  set sibling [find_inst $block $sibling_name]
  regexp {^([^_]+)_(.+)$} $cell -> base flavour
  set master [[ord::get_db] findMaster [dict get $scan_twins $base]_$flavour]
  set inst [nearest_spare $block [$master getName] $sibling $spare_reach]
  if {$inst ne ""} {
    lappend used_spares $inst
    puts "Eco: $name takes [$inst getName]"
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      touch $net
      $net setDoNotTouch 0
      $iterm disconnect
    }
    $inst rename [database_name $name]
    lappend spare_registers $inst
  } else {
    set inst [odb::dbInst_create $block $master [database_name $name]]
    lassign [$sibling getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend new_insts $inst
    puts "Eco: $name is a new flop"
  }
  foreach pin {CLK SE} {
    set net [[$sibling findITerm $pin] getNet]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  set scan_input [[$sibling findITerm SI] getNet]
  [$inst findITerm SI] connect $scan_input
  touch $scan_input
  foreach {pin words} $outputs {
    set net [source_net $block $words]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  set sibling_input [$sibling findITerm SI]
  $sibling_input disconnect
  $sibling_input connect [[$inst findITerm QN] getNet]
}

# NEW CELLS
# A new cell starts at the mean place of the roots whose cones hold it, and
# reads each signal of the routed top from the buffered copy whose driver is
# nearest that place, since the synthesized netlist has none of the layout's
# buffer trees.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_buffer {block port} {
  foreach driver [[[$block findBTerm $port] getNet] getITerms] {
    if {[$driver isOutputSignal]} {
      set buffer [$driver getInst]
      if {![string match {BUF*} [[$buffer getMaster] getName]]} {
        error "eco: port $port is driven by [[$buffer getMaster] getName], not a buffer"
      }
      return $buffer
    }
  }
  error "eco: port $port has no driver"
}

proc root_place {block root} {
  if {[string match {port/*} $root]} {
    return [centre [port_buffer $block [string range $root 5 end]]]
  }
  centre [find_inst $block $root]
}

proc buffered_copies {net} {
  set copies [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match {BUF*} [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      set output_net [$output getNet]
      if {[$output isOutputSignal] && $output_net ne "NULL" && ![llength [$output_net getBTerms]]} {
        lappend copies {*}[buffered_copies $output_net]
      }
    }
  }
  return $copies
}

proc nearest_copy {net x y} {
  set best $net
  set best_distance ""
  foreach copy [buffered_copies $net] {
    set driver_place ""
    foreach iterm [$copy getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver_place [centre [$iterm getInst]]
      }
    }
    if {$driver_place eq ""} {
      foreach bterm [$copy getBTerms] {
        set box [$bterm getBBox]
        set driver_place [list [$box xMin] [$box yMin]]
      }
    }
    if {$driver_place eq ""} continue
    lassign $driver_place copy_x copy_y
    set distance [expr {abs($copy_x - $x) + abs($copy_y - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $copy
      set best_distance $distance
    }
  }
  return $best
}

set anchors [dict create]
foreach entry $eco_anchors {
  lassign $entry name roots
  set sum_x 0
  set sum_y 0
  foreach root $roots {
    lassign [root_place $block $root] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  dict set anchors $name [list [expr {$sum_x / [llength $roots]}] [expr {$sum_y / [llength $roots]}]]
}

foreach cell $eco_cells {
  lassign $cell name master_name connections
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  lassign [dict get $anchors $name] x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  lappend new_insts $inst
  foreach {pin words} $connections {
    set net [source_net $block $words]
    if {[lindex $words 0] ne "new"} {
      set net [nearest_copy $net $x $y]
    }
    [$inst findITerm $pin] connect $net
    touch $net
  }
}

# ROOTS
# An output port is driven through its port buffer, whose input takes the
# new cone.
foreach root $eco_roots {
  lassign $root name pin words
  if {$name eq "port"} {
    set iterm [[port_buffer $block $pin] findITerm A]
  } else {
    set iterm [[find_inst $block $name] findITerm $pin]
  }
  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} {
    lappend dead_nets [$old_net getName]
    touch $old_net
    $iterm disconnect
  }
  set net [source_net $block $words]
  $iterm connect $net
  touch $net
}

# DEAD LOGIC
# Cells none of whose outputs reaches a load any more are removed, back to the
# registers. The nets that fed them lose a branch and are routed again. Nets
# are queued by name, since one may be destroyed before its turn.
proc has_load {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed {}
while {[llength $dead_nets]} {
  set net [$block findNet [lindex $dead_nets 0]]
  set dead_nets [lrange $dead_nets 1 end]
  if {$net eq "NULL" || [has_load $net]} continue
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  foreach inst $drivers {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master getType] ne "CORE"} continue
    set used 0
    foreach iterm [$inst getITerms] {
      set output_net [$iterm getNet]
      if {[$iterm isOutputSignal] && $output_net ne "NULL" && [has_load $output_net]} {
        set used 1
      }
    }
    if {$used} continue
    set output_nets {}
    foreach iterm [$inst getITerms] {
      set other_net [$iterm getNet]
      if {$other_net eq "NULL"} continue
      if {[$iterm isInputSignal]} {
        lappend dead_nets [$other_net getName]
        touch $other_net
      } elseif {[$iterm isOutputSignal]} {
        lappend output_nets $other_net
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    foreach output_net $output_nets {
      if {![llength [$output_net getITerms]] && ![llength [$output_net getBTerms]]} {
        dict unset touched [$output_net getName]
        odb::dbNet_destroy $output_net
      }
    }
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    dict unset touched $name
  } elseif {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    dict unset touched $name
    odb::dbNet_destroy $net
  }
}
puts "Eco: [llength $eco_cells] cells and [llength $eco_registers] registers added, [llength $used_spares] of\
  them on spare flops, [llength $eco_removed] registers and [llength $removed] cells removed"

# PLACEMENT
# Every start cell is locked, so the legalizer moves only the new cells.
proc lock_start {block} {
  global start_status spare_registers
  foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  foreach inst $spare_registers {
    $inst setPlacementStatus LOCKED
  }
}

proc unlock_start {block} {
  global start_status spare_registers
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name] && [dict get $start_status $name] eq "PLACED"} {
      $inst setPlacementStatus PLACED
    }
  }
  foreach inst $spare_registers {
    $inst setPlacementStatus PLACED
  }
}

lock_start $block
detailed_placement
fence_new_cells $block
detailed_placement
unlock_start $block
check_placement -verbose
check_fences $block $out_dir/fences.rpt

# REPAIR AT PLACEMENT
# The new cones have no buffers yet. Slew, load and setup are repaired on
# estimated wires with every start cell untouchable, so only new cells are
# sized and only new buffers go in.
estimate_parasitics -placement
puts "Eco: placed, setup slack [format %.1f [sta::worst_slack -max]] ps, hold slack [format %.1f [sta::worst_slack -min]] ps"
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
set cell_count [llength [$block getInsts]]
repair_design
repair_timing -setup -setup_margin 10
puts "Repair: [expr {[llength [$block getInsts]] - $cell_count}] cells added at placement"
foreach inst $held {
  $inst setDoNotTouch 0
}
lock_start $block
detailed_placement
fence_new_cells $block
detailed_placement
unlock_start $block
check_placement -verbose
check_fences $block $out_dir/fences.rpt
estimate_parasitics -placement
puts "Eco: repaired, setup slack [format %.1f [sta::worst_slack -max]] ps, hold slack [format %.1f [sta::worst_slack -min]] ps"

# Every net of a new or changed cell loses its wires
foreach inst [$block getInsts] {
  set name [$inst getName]
  set place [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $start_places $name] && [dict get $start_places $name] eq $place && [lsearch -exact $spare_registers $inst] < 0} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      touch $net
    }
  }
}

# ROUTE
# Only the touched nets lose their wires. The router then routes them and
# mends what they cross.
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -top_routing_layer $max_routing_layer -output_drc $out_dir/violations.rpt -verbose 1
puts "Eco: [dict size $touched] nets routed again"

# REPAIR
# Repair on extracted wires runs only where a slack got worse than at the
# start and below zero, with every start cell untouchable, because the
# router's repair otherwise buffers long wires all over the top.
extract_parasitics -ext_model_file $rcx_rules
write_spef $out_dir/eco_routed.spef
read_spef $out_dir/eco_routed.spef
read_checked_sdc $session_sdc
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts "Eco: routed, setup slack [format %.1f $setup] ps, hold slack [format %.1f $hold] ps"
if {($setup < 0 && $setup < $start_setup) || ($hold < 0 && $hold < $start_hold)} {
  foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  lock_start $block
  set cell_count [llength [$block getInsts]]
  unset_dont_use [get_lib_cells */HB*]
  repair_routed_hold $::env(HOLD_MARGIN_PS) $rcx_rules $max_routing_layer
  set_dont_use [get_lib_cells */HB*]
  unlock_start $block
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  puts "Repair: [expr {[llength [$block getInsts]] - $cell_count}] cells added"
} else {
  puts "Repair: not needed"
}

# FILL
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
check_fences $block $out_dir/fences.rpt
check_supplies {VDD VSS} 1
check_route $out_dir

write_db $out_dir/eco.odb
write_def $out_dir/eco.def
write_verilog $out_dir/eco.v
extract_parasitics -ext_model_file $rcx_rules
write_spef $out_dir/eco.spef
read_spef $out_dir/eco.spef
read_checked_sdc $session_sdc

# CONSTRAINTS
# The spare flops' clock pins are tied, so the timer lists those still spare
# as unclocked. Any other finding stops the stage.
with_output_to_variable findings {check_setup -verbose}
set file [open $out_dir/constraints.rpt w]
puts $file $findings
close $file
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match {spare_g*_flop_*} [$inst getName]]} {
    incr spare_flops
  }
}
set spare_clocks 0
set listed 0
foreach line [split $findings \n] {
  set line [string trim $line]
  if {$line eq ""} continue
  if {[regexp {^Warning: There are (\d+) unclocked register/latch pins\.$} $line -> count]} {
    set listed $count
  } elseif {[regexp {^spare_g\d+_flop_\d+/CLK$} $line]} {
    incr spare_clocks
  } else {
    error "constraints: check_setup found gaps, see $out_dir/constraints.rpt"
  }
}
if {$spare_clocks != $spare_flops || ($spare_flops && $listed != $spare_flops)} {
  error "constraints: $spare_clocks spare clock pins listed unclocked, for $spare_flops spare flops"
}
puts "Eco: constraints complete but for the $spare_clocks tied clock pins of the spare flops"
source flow/common/report.tcl
