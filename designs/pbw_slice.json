{
  "top": "pbw_slice",
  "files": ["rtl/lib/*.v", "rtl/slice/*.v"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.176, "target_ns": 1.176}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "pbw_tb",
    "files": ["rtl/spine/*.v", "tb/pbw_model.sv", "tb/pbw_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice_0",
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
  "macros": ["fakeregfile_64x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/pbw_slice/config.mk", "sdc": ["constraints/pbw_slice.sdc"]},
  "goal": {"figure": "bench_slice_pairs_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
