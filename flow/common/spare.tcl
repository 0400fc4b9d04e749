set corners {SS FF}
set ::clock_tree_built 1
set session_db START_DB
source flow/common/session.tcl
set rcx_rules $platform_dir/rcx_patterns.rules
source tools/routing.tcl
set dbu [$block getDbUnitsPerMicron]

# START TIMING
read_spef $::env(START_SPEF)
read_checked_sdc $session_sdc
set start_setup [sta::worst_slack -max]
set start_hold [sta::worst_slack -min]
puts "Spare: start, setup slack [format %.1f $start_setup] ps, hold slack [format %.1f $start_hold] ps"

# GROUPS
# spare_groups holds each group's centre, spare_cells and spare_ties the
# cells of each group.
source $::env(SPARES)
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
foreach group $spare_groups {
  lassign $group name x y
  dict set centres $name [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
}

proc create_cell {block name master_name centre} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  lassign $centre x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

remove_fillers
set added {}
set inputs [dict create]
foreach cell $spare_cells {
  lassign $cell name master group
  set inst [create_cell $block $name $master [dict get $centres $group]]
  lappend added $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      dict lappend inputs $group $iterm
    }
  }
}

# TIES
# Every spare input is held low, the spare flops' clock, scan enable and scan
# input too, so no clock edge, shift or capture ever reaches them. Each tie
# cell takes at most spare_tie_loads inputs of its own group.
set tie_nets {}
foreach cell $spare_ties {
  lassign $cell name master group
  dict lappend ties $group [create_cell $block $name $master [dict get $centres $group]]
}
dict for {group group_inputs} $inputs {
  set group_ties [dict get $ties $group]
  if {[llength $group_inputs] > [llength $group_ties] * $spare_tie_loads} {
    error "spare: group $group has [llength $group_inputs] inputs for [llength $group_ties] tie cells"
  }
  set share [expr {([llength $group_inputs] + [llength $group_ties] - 1) / [llength $group_ties]}]
  foreach tie $group_ties {
    lappend added $tie
    set net [odb::dbNet_create $block [$tie getName]_low]
    lappend tie_nets $net
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    foreach iterm [lrange $group_inputs 0 [expr {$share - 1}]] {
      $iterm connect $net
    }
    set group_inputs [lrange $group_inputs $share end]
  }
}
foreach inst $added {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}
global_connect

# FENCES
# A spare whose group centre lies in a fence joins that fence, so that the
# legalizer keeps it wholly inside. Other cells may not enter a fence, and
# the legalizer pushed a group centred on a fence's edge 24 um away.
set fenced [file exists $::env(LEVEL_DIR)/fences.tcl]
if {$fenced} {
  source $::env(LEVEL_DIR)/fences.tcl
  set joined 0
  foreach fence [fenced_groups $block] {
    set boxes [fence_boxes_of $fence]
    foreach inst $added {
      if {[$inst getGroup] ne "NULL"} continue
      lassign [dict get $centres [lindex [split [$inst getName] _] 1]] x y
      foreach box $boxes {
        lassign $box left bottom right top
        if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
          $fence addInst $inst
          incr joined
          break
        }
      }
    }
  }
  puts "Spare: $joined cells join a fence"
}

# PLACEMENT
# Every start cell is locked, so the legalizer moves only the spares into
# free sites near their group's centre.
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name] && [dict get $start_status $name] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
if {$fenced} {
  check_fences $block $out_dir/fences.rpt
}
set farthest 0.0
foreach inst $added {
  set group [lindex [split [$inst getName] _] 1]
  lassign [dict get $centres $group] x y
  lassign [$inst getLocation] cell_x cell_y
  set farthest [expr {max($farthest, hypot($cell_x - $x, $cell_y - $y) / $dbu)}]
}
puts "Spare: [llength $spare_cells] spares and [llength $tie_nets] tie cells in [llength $spare_groups] groups,\
  at most [format %.2f $farthest] um from their group's centre"

# ROUTE
global_route -start_incremental
global_route -end_incremental
detailed_route -top_routing_layer $max_routing_layer -output_drc $out_dir/violations.rpt -verbose 1
puts "Spare: [llength $tie_nets] tie nets routed"

# TIMING
# Repair runs only where a slack got worse than at the start and below
# zero; start cells stay locked there too.
extract_parasitics -ext_model_file $rcx_rules
write_spef $out_dir/spare_routed.spef
read_spef $out_dir/spare_routed.spef
read_checked_sdc $session_sdc
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts "Spare: routed, setup slack [format %.1f $setup] ps ([format %+.1f [expr {$setup - $start_setup}]]),\
  hold slack [format %.1f $hold] ps ([format %+.1f [expr {$hold - $start_hold}]])"
if {($setup < 0 && $setup < $start_setup) || ($hold < 0 && $hold < $start_hold)} {
  foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  set cell_count [llength [$block getInsts]]
  repair_routed_hold 5 $rcx_rules $max_routing_layer
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name] && [dict get $start_status $name] eq "PLACED"} {
      $inst setPlacementStatus PLACED
    }
  }
  puts "Repair: [expr {[llength [$block getInsts]] - $cell_count}] cells added"
} else {
  puts "Repair: not needed"
}

# FILL
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
check_supplies {VDD VSS} 1
check_route $out_dir

write_db $out_dir/spare.odb
write_def $out_dir/spare.def
write_verilog $out_dir/spare.v
extract_parasitics -ext_model_file $rcx_rules
write_spef $out_dir/spare.spef
read_spef $out_dir/spare.spef
read_checked_sdc $session_sdc

# CONSTRAINTS
# The spare flops' clock pins are tied, so the timer lists them as unclocked.
# Any other finding stops the stage.
with_output_to_variable findings {check_setup -verbose}
set file [open $out_dir/constraints.rpt w]
puts $file $findings
close $file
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
set spare_flops [llength [lsearch -all -regexp $spare_cells {_flop_\d+ }]]
if {$spare_clocks != $spare_flops || ($spare_flops && $listed != $spare_flops)} {
  error "constraints: $spare_clocks spare clock pins listed unclocked, for $spare_flops spare flops"
}
puts "Spare: constraints complete but for the $spare_clocks tied clock pins of the spare flops"
source flow/common/report.tcl
