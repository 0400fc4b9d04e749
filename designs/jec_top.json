{
  "top": "jec_top",
  "files": [
    "rtl/jec_pkg.sv",
    "rtl/jec_clock_gate.sv",
    "rtl/jec_tile_median.sv",
    "rtl/jec_tile_features.sv",
    "rtl/jec_tile_tree_eval.sv",
    "rtl/jec_tile_accumulate.sv",
    "rtl/jec_tile_control.sv",
    "rtl/jec_tile.sv",
    "rtl/jec_sync_bit.sv",
    "rtl/jec_input_stage.sv",
    "rtl/jec_result_sched.sv",
    "rtl/jec_stream_window.sv",
    "rtl/jec_rotation.sv",
    "rtl/jec_tree_ram.sv",
    "rtl/jec_stream_reg.sv",
    "rtl/jec_trunk_gate.sv",
    "rtl/jec_half_hub.sv",
    "rtl/jec_output_stage.sv",
    "rtl/jec_core_status.sv",
    "rtl/jec_ahb_slave.sv",
    "rtl/jec_top.sv"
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
      "tb/jec_ref_pkg.sv",
      "tb/jec_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=quarter",
      "+test=idle",
      "+test=vectors",
      "+test=spacing",
      "+test=single",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=load_switch",
      "+test=bus_errors",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/jec_model.py",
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
