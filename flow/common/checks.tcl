# CONSTRAINTS
# Every object query of the SDC must find something, unless it says -quiet.
proc read_checked_sdc {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::sta::$query ::sta::unchecked_$query
    rename ::$query {}
    proc ::sta::$query {args} [string map [list QUERY $query] {
      set found [::sta::unchecked_QUERY {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        error "SDC: QUERY $args matches nothing"
      }
      return $found
    }]
    namespace eval :: [list namespace import ::sta::$query]
  }
  set failed [catch {read_sdc $file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::sta::$query {}
    rename ::sta::unchecked_$query ::sta::$query
    namespace eval :: [list namespace import ::sta::$query]
  }
  if {$failed} {
    error $message
  }
}

# Every endpoint must be timed, and every port and clock pin constrained.
proc check_constrained {report} {
  with_output_to_variable findings {check_setup -verbose}
  set file [open $report w]
  puts $file $findings
  close $file
  if {[string trim $findings] ne ""} {
    puts $findings
    error "constraints: check_setup found gaps, see $report"
  }
}

# MACROS
# Every macro is placed inside the core, on the manufacturing grid, and clear
# of every other macro.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![$inst isPlaced]} {
      error "macro $name is not placed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      error "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macros $name and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }
  puts "Macros: [llength $macros] checked"
}

# SUPPLIES
# Every supply pin is on a supply net of its own kind, and each net's grid is
# one connected piece with its pins. Before legalization the cells do not sit
# on the rails yet, so only the grid itself is traced then.
proc check_supplies {nets legal} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [$iterm getSigType]
      if {$kind ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        puts "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
        incr open
      }
    }
  }
  if {$open} {
    error "supplies: $open supply pins unconnected"
  }
  foreach net $nets {
    if {$legal} {
      check_power_grid -net $net
    } else {
      check_power_grid -net $net -floorplanning
    }
  }
}
