{
  "top": "jec_tile",
  "files": [
    "build/eco/source/rtl/jec_pkg.sv",
    "build/eco/source/rtl/jec_clock_gate.sv",
    "build/eco/source/rtl/jec_tile_median.sv",
    "build/eco/source/rtl/jec_tile_features.sv",
    "build/eco/source/rtl/jec_tile_tree_eval.sv",
    "build/eco/source/rtl/jec_tile_accumulate.sv",
    "build/eco/source/rtl/jec_tile_control.sv",
    "build/eco/source/rtl/jec_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "jec_top_tb",
    "files": [
      "build/eco/source/rtl/jec_sync_bit.sv",
      "build/eco/source/rtl/jec_input_stage.sv",
      "build/eco/source/rtl/jec_result_sched.sv",
      "build/eco/source/rtl/jec_stream_window.sv",
      "build/eco/source/rtl/jec_rotation.sv",
      "build/eco/source/rtl/jec_tree_ram.sv",
      "build/eco/source/rtl/jec_stream_reg.sv",
      "build/eco/source/rtl/jec_trunk_gate.sv",
      "build/eco/source/rtl/jec_half_hub.sv",
      "build/eco/source/rtl/jec_output_stage.sv",
      "build/eco/source/rtl/jec_core_status.sv",
      "build/eco/source/rtl/jec_ahb_slave.sv",
      "build/eco/source/rtl/jec_top.sv",
      "models/fakeram7_64x256.sv",
      "build/eco/source/tb/jec_ref_pkg.sv",
      "build/eco/source/tb/jec_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/source/tests/cases"
    ],
    "seconds": 10,
    "instance": "dut.u_tile_0",
    "plusargs": [
      "+test=workload",
      "+test=vectors",
      "+test=spacing",
      "+test=core_reset",
      "+test=overflow"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/source/model/jec_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/jec_tile.sdc"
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
