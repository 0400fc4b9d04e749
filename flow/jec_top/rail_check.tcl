proc check_rail_ends {block sram_master macro_halo max_overhang} {
  set dbu [$block getDbUnitsPerMicron]
  set keep_out [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set box [$inst getBBox]
    list [expr {[$box xMin] / double($dbu) - 2 * $macro_halo}] [expr {[$box yMin] / double($dbu) - 2 * $macro_halo}] \
      [expr {[$box xMax] / double($dbu) + 2 * $macro_halo}] [expr {[$box yMax] / double($dbu) + 2 * $macro_halo}]
  }]
  foreach net {VDD VSS} {
    set straps {}
    foreach wire [[$block findNet $net] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
    set worst 0.0
    set worst_place ""
    foreach row [$block getRows] {
      set box [$row getBBox]
      lassign [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]] x0 y0 x1 y1
      set xs {}
      foreach strap $straps {
        lassign $strap x low high
        if {$x >= $x0 && $x <= $x1 && $low < $y1 && $high > $y0} { lappend xs $x }
      }
      if {![llength $xs]} {
        error "grid: the $net rail of row [$row getName] from x $x0 to $x1 um crosses no M5 strap"
      }
      set xs [lsort -real $xs]
      foreach end [list $x0 $x1] overhang [list [expr {[lindex $xs 0] - $x0}] [expr {$x1 - [lindex $xs end]}]] {
        set near_sram 0
        foreach area $keep_out {
          lassign $area ax0 ay0 ax1 ay1
          if {$end >= $ax0 && $end <= $ax1 && $y0 >= $ay0 && $y0 <= $ay1} { set near_sram 1 }
        }
        if {!$near_sram && $overhang > $worst} {
          set worst $overhang
          set worst_place [format "%.3f, %.3f" $end $y0]
        }
      }
    }
    puts [format "Grid: %s rails end at most %.2f um past their last M5 strap, at (%s)" $net $worst $worst_place]
    if {$worst > $max_overhang} {
      error "grid: a $net rail ends [format %.2f $worst] um past its last M5 strap at ($worst_place), over $max_overhang um"
    }
  }
}
