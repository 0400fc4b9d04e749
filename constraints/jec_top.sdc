# CLOCKS
create_clock -name clk -period 941 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 28 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# MODE
# Functional mode holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM has a typical view only, so its arcs carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# CANDIDATE AND RESULT PORTS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set core_inputs [get_ports {cand_* rst_n}]
set_input_delay {*}$core_clock -max 376 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 329 [get_ports res_*]
set_output_delay {*}$core_clock -min 0 [get_ports res_*]

# AHB-LITE PORTS
set fabric_clock [at_mean_arrival hclk]
set fabric_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready hresetn}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}$fabric_clock -max 1375 $fabric_inputs
set_input_delay {*}$fabric_clock -min 0 $fabric_inputs
set_output_delay {*}$fabric_clock -max 1375 $fabric_outputs
set_output_delay {*}$fabric_clock -min 0 $fabric_outputs

# SCAN PORTS
# Chains 0 to 22 shift on clk and chain 23 on hclk. The scan ports carry data
# in shift mode only, so here they get a nominal 100 ps outside, which leaves
# most of the cycle to the wire between the south edge and the farthest tile.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 23} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_clock -max 100 $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max 100 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$fabric_clock -max 100 [get_ports {scan_in[23]}]
set_input_delay {*}$fabric_clock -min 0 [get_ports {scan_in[23]}]
set_output_delay {*}$fabric_clock -max 100 [get_ports {scan_out[23]}]
set_output_delay {*}$fabric_clock -min 0 [get_ports {scan_out[23]}]

# CLOCK CROSSINGS
# clk and hclk are asynchronous. Every crossing ends on a two-flop synchronizer
# or on commit data that the synchronized request qualifies, so setup is
# bounded to one core period without clock latency and hold is not checked.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
