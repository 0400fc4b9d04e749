# SWAP
# The layout tools have no scan replacement for this kit, so each flop is
# rebuilt as its twin in the database, under its own name, with SE on the
# scan enable.
proc swap_scan_flops {twins enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^([^_]+)_(.+)$} $master_name -> base flavour]} continue
    if {![dict exists $twins $base]} continue
    set twin [$db findMaster [dict get $twins $base]_$flavour]
    if {$twin eq "NULL"} {
      error "no scan twin for $master_name"
    }
    set name [$inst getName]
    set scan_inst [odb::dbInst_create $block $twin ${name}_scan]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set pin [[$iterm getMTerm] getName]
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
  }
  puts "Scan: $swapped flops swapped for their scan twins"
}

# STITCH
# Runs after the first global placement, so that the chain follows the flops'
# places.
proc stitch_scan_chain {input_port output_port band_height output_buffer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set top [$die yMax]
  set band [expr {round($band_height * $dbu)}]

  # Flops by band, west half from the top down and east half from the bottom up
  set west {}
  set east {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x < $middle} {
      set row [expr {($top - $y) / $band}]
      set key [expr {$row % 2 ? $x : -$x}]
      lappend west [list $row $key $inst]
    } else {
      set row [expr {$y / $band}]
      set key [expr {$row % 2 ? -$x : $x}]
      lappend east [list $row $key $inst]
    }
  }
  set chain {}
  foreach half [list $west $east] {
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $half]] {
      lappend chain [lindex $entry 2]
    }
  }

  # Each SI takes the QN of the flop before, so the chain inverts at every stage
  set previous [[$block findBTerm $input_port] getNet]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan_qn]
      $output connect $previous
    }
  }

  # The RTL ties the chain output low, so the tie cell gives way to a buffer
  set out_net [[$block findBTerm $output_port] getNet]
  foreach iterm [$out_net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set tie [$iterm getInst]
    $iterm disconnect
    set used 0
    foreach pin [$tie getITerms] {
      if {[$pin getSigType] eq "SIGNAL" && [$pin getNet] ne "NULL"} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $tie
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $output_buffer] scan_out_buffer]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  set last [[lindex $chain end] getBBox]
  $buffer setLocation [$last xMin] [$last yMin]
  $buffer setPlacementStatus PLACED
  puts "Scan: one chain of [llength $chain] flops from $input_port to $output_port"
}
