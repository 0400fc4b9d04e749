rtl/jec_pkg.sv
rtl/jec_ahb_slave.sv
rtl/jec_clock_gate.sv
rtl/jec_core_status.sv
rtl/jec_half_hub.sv
rtl/jec_input_stage.sv
rtl/jec_output_stage.sv
rtl/jec_result_sched.sv
rtl/jec_rotation.sv
rtl/jec_stream_reg.sv
rtl/jec_stream_window.sv
rtl/jec_sync_bit.sv
rtl/jec_tile.sv
rtl/jec_tile_accumulate.sv
rtl/jec_tile_control.sv
rtl/jec_tile_features.sv
rtl/jec_tile_median.sv
rtl/jec_tile_tree_eval.sv
rtl/jec_top.sv
rtl/jec_tree_ram.sv
rtl/jec_trunk_gate.sv
models/ICGx1_ASAP7_75t_R.sv
models/fakeram7_64x256.sv
tb/jec_ref_pkg.sv
tb/jec_top_tb.sv
