{
  "top": "mandolin_lane",
  "files": [
    "build/eco/lane_rounding/src/rtl/common/mandolin_pkg.sv",
    "build/eco/lane_rounding/src/rtl/common/clock_gate.sv",
    "build/eco/lane_rounding/src/rtl/common/regfile_128x64.sv",
    "build/eco/lane_rounding/src/rtl/lane/lane_prefix_adder.sv",
    "build/eco/lane_rounding/src/rtl/lane/lane_adder_tree.sv",
    "build/eco/lane_rounding/src/rtl/lane/lane_multiply.sv",
    "build/eco/lane_rounding/src/rtl/lane/lane_accumulate.sv",
    "build/eco/lane_rounding/src/rtl/lane/lane_round.sv",
    "build/eco/lane_rounding/src/rtl/lane/lane_band_buffer.sv",
    "build/eco/lane_rounding/src/rtl/lane/mandolin_lane.sv"
  ],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 0.88889, "target_ns": 0.88889}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "lane_tb",
    "files": ["build/eco/lane_rounding/src/tb/lane_tb.sv"],
    "inc": [],
    "data": ["build/eco/lane_rounding/src/tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload +case_dir=build/eco/lane_rounding/src/tests/cases",
      "+test=basic +seed=1 +case_dir=build/eco/lane_rounding/src/tests/cases",
      "+test=basic +seed=2 +case_dir=build/eco/lane_rounding/src/tests/cases",
      "+test=basic +case=b2b +seed=3 +case_dir=build/eco/lane_rounding/src/tests/cases",
      "+test=holds +seed=4 +case_dir=build/eco/lane_rounding/src/tests/cases",
      "+test=fill +seed=5 +case_dir=build/eco/lane_rounding/src/tests/cases",
      "+test=fill +case=b2b +seed=6 +case_dir=build/eco/lane_rounding/src/tests/cases",
      "+test=stale +seed=7 +case_dir=build/eco/lane_rounding/src/tests/cases",
      "+test=stale +seed=8 +case_dir=build/eco/lane_rounding/src/tests/cases",
      "+test=reset +seed=9 +case_dir=build/eco/lane_rounding/src/tests/cases",
      "+test=reset +seed=10 +case_dir=build/eco/lane_rounding/src/tests/cases",
      "+test=reset +case=b2b +seed=11 +case_dir=build/eco/lane_rounding/src/tests/cases"
    ]
  },
  "spec": "build/eco/lane_rounding/src/doc/specification.rst",
  "model": "build/eco/lane_rounding/src/model/mandolin_model.py",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": null},
  "goal": {"figure": "bench_superpixel_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
