{
  "top": "egid",
  "files": [
    "rtl/egid_pkg.sv",
    "rtl/egid_icg.sv",
    "rtl/egid_sync.sv",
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
    "rtl/egid_tile.sv",
    "rtl/egid_argmax.sv",
    "rtl/egid_broadcast.sv",
    "rtl/egid_candidate.sv",
    "rtl/egid_cluster_buf.sv",
    "rtl/egid_config_decoder.sv",
    "rtl/egid_feeder.sv",
    "rtl/egid_load_sequencer.sv",
    "rtl/egid_pair_delay.sv",
    "rtl/egid_passthrough.sv",
    "rtl/egid_reset.sv",
    "rtl/egid_scheduler.sv",
    "rtl/egid_track_bank.sv",
    "rtl/egid_tree_mem.sv",
    "rtl/egid.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.96,
      "target_ns": 0.96
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "egid_tb",
    "files": [
      "tb/egid_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=tests/cases/top_workload.txt",
      "+test=backtoback +case=tests/cases/top_backtoback.txt",
      "+test=reset +case=tests/cases/top_reset.txt",
      "+test=config +case=tests/cases/top_config.txt",
      "+test=framing +case=tests/cases/top_framing.txt",
      "+test=ties +case=tests/cases/top_ties.txt",
      "+test=notloaded +case=tests/cases/top_notloaded.txt",
      "+test=stall +case=tests/cases/top_workload.txt +seed=1 +nopace",
      "+test=stall +case=tests/cases/top_config.txt +seed=2",
      "+test=stall +case=tests/cases/top_framing.txt +seed=3",
      "+test=cut +case=tests/cases/top_reset.txt +cut +seed=4",
      "+test=directed +case=tests/cases/top_directed.txt"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/egid_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeram7_128x64",
    "egid_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/egid/config.tcl",
    "sdc": [
      "constraints/egid_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_event_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
