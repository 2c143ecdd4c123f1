{
  "top": "pbw_top",
  "files": ["rtl/lib/*.v", "rtl/slice/*.v", "rtl/spine/*.v"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "pbw_tb",
    "files": ["tb/pbw_model.sv", "tb/pbw_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=encode_rate",
      "+test=latency",
      "+test=backpressure",
      "+test=end_of_pass",
      "+test=alloc_full",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=power_cycle",
      "+test=ring_access",
      "+test=iso_busy",
      "+test=random_mix +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/pbw_model.sv",
  "macros": ["fakeregfile_64x64", "fakeregfile_128x64", "pbw_slice"],
  "platform": "asap7",
  "flow": {"config": "flow/pbw_top/config.mk", "sdc": ["constraints/pbw_top.sdc"]},
  "goal": {"figure": "bench_write_beats_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
