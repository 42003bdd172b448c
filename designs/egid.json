{
  "top": "egid",
  "files": [
    "rtl/egid_pkg.sv",
    "rtl/egid_icg.sv",
    "rtl/egid_sync.sv",
    "rtl/egid_tile.sv",
    "rtl/egid.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.96, "target_ns": 0.96}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "egid_tb",
    "files": ["tb/egid_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=tests/cases/top_workload.txt"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/egid_model.py",
  "macros": ["fakeregfile_64x64", "fakeregfile_128x64", "fakeram7_128x64", "egid_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/egid/config.tcl", "sdc": ["constraints/egid_func.sdc"]},
  "goal": {"figure": "bench_event_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
