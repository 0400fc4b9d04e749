source flow/jec_tile/setup.tcl
foreach lib [concat [dict get $corner_liberty_files TT] [list $lib_dir/fakeram7_64x256.lib]] {
  read_liberty $lib
}

# NETLISTS
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier jec_top
set tiles [lsort -dictionary [lmap cell [get_cells u_tile_*] { get_full_name $cell }]]
if {[llength $tiles] != 16} {
  error "power: [llength $tiles] tiles linked, 16 expected"
}

# PARASITICS
read_spef $::env(TOP_SPEF)
foreach tile $tiles {
  read_spef -path $tile $::env(TILE_SPEF)
}
read_sdc constraints/jec_top.sdc

# CLOCKS
# Once the top has its tree, every clock is propagated from its port through
# the top's tree and each tile's own. Before that the tiles' trees are
# propagated from their roots, and the top's clocks stay ideal with the slew
# at the tiles' leaves.
if {$::env(TOP_TREE)} {
  set_propagated_clock [all_clocks]
  set leaf_slew 0.0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set leaf_slew [expr {max($leaf_slew, [get_property $pin slew_max])}]
  }
  if {$leaf_slew <= 0.0} {
    error "power: no clock slew at the registers"
  }
  puts [format "Clock: propagated, worst leaf slew %.1f ps" $leaf_slew]
} else {
  set roots {}
  foreach tile $tiles {
    foreach pin [get_pins -of_objects [get_nets $tile/clk] -filter "direction == input"] {
      if {![get_property $pin is_hierarchical]} {
        lappend roots $pin
      }
    }
  }
  create_generated_clock -name tile_clk -source [get_ports clk] -divide_by 1 $roots
  set_propagated_clock [get_clocks tile_clk]
  set leaf_slew 0.0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[string match u_tile_* [get_full_name $pin]]} {
      set leaf_slew [expr {max($leaf_slew, [get_property $pin slew_max])}]
    }
  }
  if {$leaf_slew <= 0.0} {
    error "power: no clock slew at the tiles' registers"
  }
  set_clock_transition $leaf_slew [get_clocks {clk hclk}]
  puts [format "Clock: tile leaf slew %.1f ps on the top's ideal clocks" $leaf_slew]
}

# ACTIVITY
read_vcd -nets -scope replay_tb/dut $::env(VCD)
with_output_to_variable annotation { report_activity_annotation }
foreach line [split $annotation "\n"] {
  if {[regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> source count]} {
    puts "Activity: $source $count"
  }
}
report_power -format json -digits 4 > $::env(REPORT)
