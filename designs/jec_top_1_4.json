{
  "top": "jec_top",
  "files": [
    "build/release_1_4/source/rtl/jec_pkg.sv",
    "build/release_1_4/source/rtl/jec_clock_gate.sv",
    "build/release_1_4/source/rtl/jec_tile_median.sv",
    "build/release_1_4/source/rtl/jec_tile_features.sv",
    "build/release_1_4/source/rtl/jec_tile_tree_eval.sv",
    "build/release_1_4/source/rtl/jec_tile_accumulate.sv",
    "build/release_1_4/source/rtl/jec_tile_control.sv",
    "build/release_1_4/source/rtl/jec_tile.sv",
    "build/release_1_4/source/rtl/jec_sync_bit.sv",
    "build/release_1_4/source/rtl/jec_input_stage.sv",
    "build/release_1_4/source/rtl/jec_result_sched.sv",
    "build/release_1_4/source/rtl/jec_stream_window.sv",
    "build/release_1_4/source/rtl/jec_rotation.sv",
    "build/release_1_4/source/rtl/jec_tree_ram.sv",
    "build/release_1_4/source/rtl/jec_stream_reg.sv",
    "build/release_1_4/source/rtl/jec_trunk_gate.sv",
    "build/release_1_4/source/rtl/jec_half_hub.sv",
    "build/release_1_4/source/rtl/jec_output_stage.sv",
    "build/release_1_4/source/rtl/jec_core_status.sv",
    "build/release_1_4/source/rtl/jec_ahb_slave.sv",
    "build/release_1_4/source/rtl/jec_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "jec_top_tb",
    "files": [
      "models/fakeram7_64x256.sv",
      "build/release_1_4/source/tb/jec_ref_pkg.sv",
      "build/release_1_4/source/tb/jec_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/source/tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=quarter",
      "+test=idle",
      "+test=vectors",
      "+test=spacing",
      "+test=single +overflow",
      "+test=core_reset",
      "+test=fabric_reset +races",
      "+test=load_switch +power_up_load",
      "+test=bus_errors",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/release_1_4/source/model/jec_model.py",
  "macros": [
    "fakeram7_64x256",
    "jec_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/jec_top.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
