source flow/jec_top/setup.tcl
source flow/common/kit.tcl
read_db $::env(PLACED_DB)
read_sdc $sdc_file
source $rc_file
set out_dir $::env(OUT_DIR)
set block [ord::get_db_block]

# RESISTANCE
# The platform gives M8 and M9 none. They take M7's sheet resistance, about
# 0.4 ohm a square, which is what sign-off reads for them.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# LOADS
# Until the tile's own power is known, a tile is taken at 8 mW, which is
# 1.6 W/mm2 over its area. Each SRAM counts 5 mW.
set tile_power 0.008
set sram_power 0.005
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] \
    $tile_master { set_pdnsim_inst_power -inst [$inst getName] -power $tile_power } \
    $sram_master { set_pdnsim_inst_power -inst [$inst getName] -power $sram_power }
}

# SOURCES
# Each pad of the bump array is a source of its rail, as large as the pad.
set supply 0.7
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
set bumps [open $::env(BUMPS)]
foreach net {VDD VSS} { set vsrc($net) [open $out_dir/$net.vsrc w] }
while {[gets $bumps line] >= 0} {
  lassign [split $line ,] net x y size
  puts $vsrc($net) "$x, $y, $size, [expr {$net eq "VDD" ? $supply : 0}]"
}
close $bumps
foreach net {VDD VSS} {
  close $vsrc($net)
  analyze_power_grid -net $net -vsrc $out_dir/$net.vsrc -voltage_file $out_dir/$net.voltage.csv
}
