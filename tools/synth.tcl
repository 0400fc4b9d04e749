lassign $argv flow_dir out_dir
source $flow_dir/setup.tcl

# LIBRARIES
set_thread_count $::env(THREADS)
read_liberty $liberty_files
read_lef [concat $tech_lef $cell_lefs]
flow_source $rc_file

# Scan flops are put in by the layout flow, which swaps each DFFHQN for its twin.
set_dont_use [concat $dont_use_cells SDF*]

# SLVT is priced 30% above its twin, so that it goes only where a path needs
# it. At the default of 4% it took 15% of the tile's cells for 1% less area.
set_layout_estimate -figures {leak_price 0.3}

# REGISTERS
# Registers keep their names and polarity, so that the checks that pair them
# with the RTL can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $design $::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $sdc_file
set_dont_touch [get_cells -hierarchical *u_icg*]

# BUILD
synthesize -stages $out_dir/stages
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_estimate > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_netlist $out_dir/$design.v
