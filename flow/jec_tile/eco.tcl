set corners {SS FF}
set ::clock_tree_built 1
set session_db REPAIRED_DB
source flow/common/session.tcl
set rcx_rules $platform_dir/rcx_patterns.rules
source tools/routing.tcl

# CONES
# eco_roots holds each changed register pin with the net that the new cone
# gives it, and eco_cells the new cells with their connections.
source $::env(CONES)
set start_names [dict create]
foreach inst [$block getInsts] {
  dict set start_names [$inst getName] [$inst getPlacementStatus]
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
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: no register $name in the routed tile"
      }
      set net [[$inst findITerm $pin] getNet]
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

remove_fillers
set touched [dict create]

# OLD CONES OFF THE ROOTS
set dead_nets {}
foreach root $eco_roots {
  lassign $root name pin words
  set iterm [[$block findInst $name] findITerm $pin]
  lappend dead_nets [[$iterm getNet] getName]
  $iterm disconnect
}

# NEW CELLS
set new_insts {}
foreach cell $eco_cells {
  lassign $cell name master_name connections
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend new_insts $inst
  foreach {pin words} $connections {
    set net [source_net $block $words]
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] $net
  }
}
foreach root $eco_roots {
  lassign $root name pin words
  set net [source_net $block $words]
  [[$block findInst $name] findITerm $pin] connect $net
  dict set touched [$net getName] $net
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
        dict set touched [$other_net getName] $other_net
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
  if {[$block findNet $name] eq "NULL"} {
    dict unset touched $name
  }
}
puts "Eco: [llength $new_insts] cells added, [llength $removed] removed: $removed"

# PLACEMENT
# A new cell starts at the mean of the pins that it connects, and the
# detailed placer then finds it free sites while every start cell is locked.
foreach round {1 2 3 4 5 6 7 8} {
  foreach inst $new_insts {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        if {[dict exists $start_names [$other_inst getName]] || $round > 1} {
          lassign [$other_inst getLocation] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
    }
    if {$count} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    }
    $inst setPlacementStatus PLACED
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $start_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_names $name] && [dict get $start_names $name] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# ROUTE
# Only the touched nets lose their wires. The router then routes them and
# mends what they cross.
global_route -start_incremental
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
# Hold and setup are repaired on extracted wires with the start cells
# locked, so only new cells and buffers move.
extract_parasitics -ext_model_file $rcx_rules
write_spef $out_dir/eco_routed.spef
read_spef $out_dir/eco_routed.spef
puts "Eco: routed, setup slack [format %.1f [sta::worst_slack -max]] ps, hold slack [format %.1f [sta::worst_slack -min]] ps"
set cell_count [llength [$block getInsts]]
foreach inst [$block getInsts] {
  if {[dict exists $start_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
unset_dont_use [get_lib_cells */HB*]
repair_routed_hold 5 $rcx_rules $max_routing_layer
set_dont_use [get_lib_cells */HB*]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_names $name] && [dict get $start_names $name] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}
puts "Repair: [expr {[llength [$block getInsts]] - $cell_count}] cells added"

# FILL
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
check_supplies {VDD VSS} 1
check_route $out_dir

write_db $out_dir/eco.odb
write_def $out_dir/eco.def
write_verilog $out_dir/eco.v

# TIMING
extract_parasitics -ext_model_file $rcx_rules
write_spef $out_dir/eco.spef
read_spef $out_dir/eco.spef
check_constrained $out_dir/constraints.rpt
source flow/common/report.tcl
