source flow/jec_top/setup.tcl
source flow/common/kit.tcl
read_db $::env(GLOBAL_DB)
source flow/common/checks.tcl
read_checked_sdc $sdc_file
source flow/common/settings.tcl
source flow/common/layers.tcl
source flow/jec_top/clock.tcl
set out_dir $::env(OUT_DIR)

# Most of a top stage is wire, which repairs can only buy back with faster
# cells, so here they may change a cell's threshold voltage.
set_opt_config -keep_sizing_vt 0

# REPAIR
estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer
repair_design

# LEGALIZATION
detailed_placement
improve_placement

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies {VDD VSS} 1

# SCAN CHAINS
source flow/jec_top/scan.tcl
check_top_chains [concat $core_chains $fabric_chain] [concat [lrepeat [llength $core_chains] clk] hclk]

# TIMING
estimate_parasitics -placement
check_constrained $out_dir/constraints.rpt
source flow/common/report.tcl

write_db $out_dir/placed.odb
write_def $out_dir/placed.def
write_verilog $out_dir/placed.v
