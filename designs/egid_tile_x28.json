{
  "top": "egid_tile",
  "files": [
    "rtl/egid_pkg.sv",
    "rtl/egid_icg.sv",
    "rtl/egid_tile_delay.sv",
    "rtl/egid_tile_eop.sv",
    "rtl/egid_tile_feature_regs.sv",
    "rtl/egid_tile_input_regs.sv",
    "rtl/egid_tile_inverse_pt.sv",
    "rtl/egid_tile_leaf_select.sv",
    "rtl/egid_tile_load_regs.sv",
    "rtl/egid_tile_node_array.sv",
    "rtl/egid_tile_quality.sv",
    "rtl/egid_tile_residual.sv",
    "rtl/egid_tile_scale.sv",
    "rtl/egid_tile_score_sum.sv",
    "rtl/egid_tile_valid.sv",
    "rtl/egid_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.891,
      "target_ns": 0.891
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "egid_tile_tb",
    "files": [
      "tb/egid_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=random +case=tests/cases/tile_random.txt",
      "+test=corner +case=tests/cases/tile_corner.txt",
      "+test=reload +case=tests/cases/tile_reload.txt",
      "+test=registers +case=tests/cases/tile_registers.txt"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/egid_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/egid_tile_x28/config.tcl",
    "sdc": [
      "constraints/egid_tile_x28_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
