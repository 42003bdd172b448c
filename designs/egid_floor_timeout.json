{
  "top": "egid",
  "files": [
    "build/egid_floor/timeout/source/rtl/egid_pkg.sv",
    "build/egid_floor/timeout/source/rtl/egid_icg.sv",
    "build/egid_floor/timeout/source/rtl/egid_sync.sv",
    "build/egid_floor/timeout/source/rtl/egid_tile_delay.sv",
    "build/egid_floor/timeout/source/rtl/egid_tile_eop.sv",
    "build/egid_floor/timeout/source/rtl/egid_tile_feature_regs.sv",
    "build/egid_floor/timeout/source/rtl/egid_tile_input_regs.sv",
    "build/egid_floor/timeout/source/rtl/egid_tile_inverse_pt.sv",
    "build/egid_floor/timeout/source/rtl/egid_tile_leaf_select.sv",
    "build/egid_floor/timeout/source/rtl/egid_tile_load_regs.sv",
    "build/egid_floor/timeout/source/rtl/egid_tile_node_array.sv",
    "build/egid_floor/timeout/source/rtl/egid_tile_quality.sv",
    "build/egid_floor/timeout/source/rtl/egid_tile_residual.sv",
    "build/egid_floor/timeout/source/rtl/egid_tile_scale.sv",
    "build/egid_floor/timeout/source/rtl/egid_tile_score_sum.sv",
    "build/egid_floor/timeout/source/rtl/egid_tile_valid.sv",
    "build/egid_floor/timeout/source/rtl/egid_tile.sv",
    "build/egid_floor/timeout/source/rtl/egid_argmax.sv",
    "build/egid_floor/timeout/source/rtl/egid_broadcast.sv",
    "build/egid_floor/timeout/source/rtl/egid_score_floor.sv",
    "build/egid_floor/timeout/source/rtl/egid_candidate.sv",
    "build/egid_floor/timeout/source/rtl/egid_cluster_buf.sv",
    "build/egid_floor/timeout/source/rtl/egid_config_decoder.sv",
    "build/egid_floor/timeout/source/rtl/egid_feeder.sv",
    "build/egid_floor/timeout/source/rtl/egid_load_sequencer.sv",
    "build/egid_floor/timeout/source/rtl/egid_pair_delay.sv",
    "build/egid_floor/timeout/source/rtl/egid_passthrough.sv",
    "build/egid_floor/timeout/source/rtl/egid_reset.sv",
    "build/egid_floor/timeout/source/rtl/egid_scheduler.sv",
    "build/egid_floor/timeout/source/rtl/egid_track_bank.sv",
    "build/egid_floor/timeout/source/rtl/egid_tree_mem.sv",
    "build/egid_floor/timeout/source/rtl/egid.sv"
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
      "build/egid_floor/timeout/source/tb/egid_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/egid_floor/timeout/source/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=build/egid_floor/timeout/source/tests/cases/top_workload.txt",
      "+test=backtoback +case=build/egid_floor/timeout/source/tests/cases/top_backtoback.txt",
      "+test=reset +case=build/egid_floor/timeout/source/tests/cases/top_reset.txt",
      "+test=config +case=build/egid_floor/timeout/source/tests/cases/top_config.txt",
      "+test=framing +case=build/egid_floor/timeout/source/tests/cases/top_framing.txt",
      "+test=ties +case=build/egid_floor/timeout/source/tests/cases/top_ties.txt",
      "+test=notloaded +case=build/egid_floor/timeout/source/tests/cases/top_notloaded.txt",
      "+test=directed +case=build/egid_floor/timeout/source/tests/cases/top_directed.txt",
      "+test=floor_off +case=build/egid_floor/timeout/source/tests/cases/top_floor_off.txt +stall=30 +seed=1 +nopace",
      "+test=floor +case=build/egid_floor/timeout/source/tests/cases/top_floor.txt +stall=30 +seed=3 +overlap",
      "+test=floor_reset +case=build/egid_floor/timeout/source/tests/cases/top_floor_reset.txt +cut +seed=4",
      "+test=loadwait +case=build/egid_floor/timeout/source/tests/cases/top_loadwait.txt"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/egid_floor/timeout/source/model/egid_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeram7_128x64",
    "egid_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/egid_floor/timeout/config.tcl",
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
