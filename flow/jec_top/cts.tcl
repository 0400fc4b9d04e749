set corners {SS FF}
set session_db PLACED_DB
source flow/common/session.tcl
set_opt_config -keep_sizing_vt 0

# SRAM CLOCKS
# The tree builder puts SRAMs on the macro tree with the tiles, where they are
# clocked well ahead of the registers around them. They are taken off the
# clock for the tree and hung on the register tree afterwards.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set iterm [$inst findITerm clk]
  lappend sram_clock_pins $iterm
  $iterm disconnect
}

# CLOCK TREE
# The tiles are sinks whose own insertion delay comes from their timing view,
# so the tree balances their registers with the top's. Without a skew limit
# the registers behind the half hubs' stream gates came 260 ps after the rest,
# and the port budgets, which count from the mean arrival, lost that much.
# Each tile's clock pin is a short M3 stub in its pin field, and a leaf that
# served three tiles reached them over 450 ps slews once globally routed, so
# leaf clusters span little. Leaves of 64 pins aimed at 37.5 ps
# reached 96 ps at TT once routed, against sign-off's 60 ps, and leaves of
# 24 pins reached 74 ps with the clock nets' wider spacing (run r18). Leaves
# of 16 pins within 30 um still reached 84 ps at 73 hub registers under
# their pins (run r19), whose leaf wires run along the crowded pin fields, so
# a leaf drives 12 pins at most, within 20 um, and aims at 30 ps. Leaves of
# BUFx4 that drove 10 to 12 registers still read up to 63 ps at TT once
# routed (run r24), so the leaves are BUFx6f. Made after the tree was built,
# that change unbalanced it: hold read -84 ps at global route and took 1,614
# buffers, which crowded the channels until the route did not close (r25).
set cell_count [llength [$block getInsts]]
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -max_skew 40 \
  -sink_clustering_max_diameter 20 -sink_clustering_size 12 -max_slew 30 \
  -sink_clustering_buffer BUFx6f_ASAP7_75t_L
puts "Clock: [expr {[llength [$block getInsts]] - $cell_count}] tree buffers"

# Each SRAM takes the leaf net of the nearest register that the clk tree
# clocks through buffers alone, so it sees the registers' latency. A leaf
# behind a clock gate would gate the SRAM's clock.
proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc ungated {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver ""
    foreach net_iterm [$net getITerms] {
      if {[$net_iterm isOutputSignal]} { set driver [$net_iterm getInst] }
    }
    if {$driver eq ""} {
      return [expr {[lsearch -exact [lmap term [$net getBTerms] { $term getName }] clk] >= 0}]
    }
    if {![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
foreach iterm $sram_clock_pins {
  lassign [center [[$iterm getInst] getBBox]] sram_x sram_y
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    if {![string match {*DF*} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    set driver ""
    foreach net_iterm [$net getITerms] {
      if {[$net_iterm isOutputSignal]} { set driver [[$net_iterm getInst] getMaster] }
    }
    if {$driver eq "" || ![string match BUF* [$driver getName]]} continue
    lassign [center [$inst getBBox]] x y
    set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
    if {($best eq "" || $distance < $best_distance) && [ungated $net]} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register leaf for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  puts [format "Clock: %s on %s, %.1f um from its register" [[$iterm getInst] getName] [$best getName] \
    [expr {$best_distance / 1000.0}]]

  # The SRAM's clock pin and its wire slowed a small leaf buffer to 147 ps of
  # slew at TT (run r18), so that leaf gets the largest tree buffer.
  foreach net_iterm [$best getITerms] {
    if {[$net_iterm isOutputSignal]} {
      [$net_iterm getInst] swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
    }
  }
}

# CLOCK WIRES
# Leaf nets run through the tiles' pin fields, where neighbours crowd them,
# and read 117 ps of slew at TT once routed. Every clock net keeps twice the
# usual spacing.
create_ndr -name clock_spacing -spacing *2
assign_ndr -ndr clock_spacing -all_clocks

# PORT BUDGETS
set ::clock_tree_built 1
read_checked_sdc $sdc_file

# PORT REGISTERS
# The port budgets count from the mean clock arrival at the registers behind
# the ports, and each must lie within 5% of the period of that mean. The
# output registers at the notch end a branch of their own, which came 67 ps
# early in one run (r18) and 90 ps late in another, so after the tree the
# earlier of the two groups, inputs or outputs, gets a delay buffer in front
# of its clock pins while the two means lie more than 25 ps apart. A buffer
# adds about 60 ps at placement, and in run r19 four of them went back and
# forth between the groups (25 ps apart at the start, 117.6 ps of port skew
# at sign-off), so a step that does not bring the means closer is taken back
# and ends the balance.
estimate_parasitics -placement
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  expr {$total / [llength $pins]}
}
proc clock_pins {cells} {
  lmap cell $cells {
    if {[string match ICG* [get_property $cell ref_name]]} continue
    set pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$pin eq "" || [get_full_name [get_property $pin clocks]] ne "clk"} continue
    set pin
  }
}
# Takes an inserted buffer out again: its loads go back on its input net.
proc take_out_buffer {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
set input_registers [clock_pins [get_cells {u_input_stage.* staged_rst_n*}]]
set output_registers [clock_pins [get_cells {u_output_stage.*}]]
set port_delay_cell BUFx4_ASAP7_75t_L
set port_dead_band 25.0
set input_mean [mean_arrival $input_registers]
set output_mean [mean_arrival $output_registers]
for {set step 1} {$step <= 4} {incr step} {
  puts [format "Clock: the %d input registers at %.1f ps on average, the %d output registers at %.1f ps" \
    [llength $input_registers] $input_mean [llength $output_registers] $output_mean]
  set before [expr {abs($output_mean - $input_mean)}]
  if {$before <= $port_dead_band} break
  set early [expr {$output_mean < $input_mean ? $output_registers : $input_registers}]
  set loads [dict create]
  foreach pin $early {
    dict lappend loads [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
  }
  set index 0
  dict for {net pins} $loads {
    set name port_clock_delay_${step}_[incr index]
    insert_buffer -load_pins $pins -buffer_cell $port_delay_cell -buffer_name $name -net_name $name
  }
  # insert_buffer appends a number to the names that it is given
  set inserted [lmap inst [$block getInsts] {
    if {![string match port_clock_delay_${step}_* [$inst getName]]} continue
    $inst getName
  }]
  estimate_parasitics -placement
  set input_mean [mean_arrival $input_registers]
  set output_mean [mean_arrival $output_registers]
  if {abs($output_mean - $input_mean) >= $before} {
    foreach name $inserted {
      take_out_buffer $name
    }
    estimate_parasitics -placement
    set input_mean [mean_arrival $input_registers]
    set output_mean [mean_arrival $output_registers]
    puts [format "Clock: step %d taken back, the means stay %.1f ps apart" $step \
      [expr {abs($output_mean - $input_mean)}]]
    break
  }
}
set port_registers [concat $input_registers $output_registers]
set port_mean [mean_arrival $port_registers]
set port_spread [lindex [lsort -real -decreasing -index 0 [lmap pin $port_registers {
  list [expr {abs([get_property $pin arrival_max_rise] - $port_mean)}] [get_full_name $pin]
}]] 0]
puts [format "Clock: port registers within %.1f ps of their mean arrival at placement, farthest %s" {*}$port_spread]

# REPAIR
# Setup is repaired at SS and hold at FF. The SRAM inputs need hold time at
# every corner, so most of them get a delay buffer. The margin covers hold
# reading a few ps worse in flat timing than at the top alone.
estimate_parasitics -placement
repair_design
repair_timing -setup

set hold_margin 5
set cell_count [llength [$block getInsts]]
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells */HB*]
puts "Hold: [expr {[llength [$block getInsts]] - $cell_count}] buffers"

# LEGALIZATION
source flow/jec_top/fences.tcl
fence_new_cells $block
detailed_placement
optimize_mirroring
check_placement -verbose
check_fences $block $out_dir/fences.rpt
global_connect
check_supplies {VDD VSS} 1

# SCAN CHAINS
source flow/jec_top/scan.tcl
check_top_chains [concat $core_chains $fabric_chain] [concat [lrepeat [llength $core_chains] clk] hclk]

# TIMING
estimate_parasitics -placement
check_constrained $out_dir/constraints.rpt
source flow/common/report.tcl

write_db $out_dir/cts.odb
write_def $out_dir/cts.def
write_verilog $out_dir/cts.v
