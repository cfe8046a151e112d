{
  "top": "mandolin_lane",
  "files": [
    "rtl/common/mandolin_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/regfile_128x64.sv",
    "rtl/lane/lane_prefix_adder.sv",
    "rtl/lane/lane_adder_tree.sv",
    "rtl/lane/lane_multiply.sv",
    "rtl/lane/lane_accumulate.sv",
    "rtl/lane/lane_round.sv",
    "rtl/lane/lane_band_buffer.sv",
    "rtl/lane/mandolin_lane.sv"
  ],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 0.88889, "target_ns": 0.88889}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "lane_tb",
    "files": ["tb/lane_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=basic +seed=1",
      "+test=basic +seed=2",
      "+test=basic +case=b2b +seed=3",
      "+test=holds +seed=4",
      "+test=fill +seed=5",
      "+test=fill +case=b2b +seed=6",
      "+test=stale +seed=7",
      "+test=stale +seed=8",
      "+test=reset +seed=9",
      "+test=reset +seed=10",
      "+test=reset +case=b2b +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mandolin_model.py",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": null},
  "goal": {"figure": "bench_superpixel_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
