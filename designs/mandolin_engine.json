{
  "top": "mandolin_engine",
  "files": [
    "rtl/common/mandolin_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/engine/engine_compress.sv",
    "rtl/engine/engine_reduce.sv",
    "rtl/engine/engine_tile.sv",
    "rtl/engine/engine_lerp.sv",
    "rtl/engine/engine_gearbox.sv",
    "rtl/engine/engine_control.sv",
    "rtl/engine/mandolin_engine.sv"
  ],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 0.88889, "target_ns": 0.88889}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "engine_tb",
    "files": ["tb/engine_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=swaps +seed=1",
      "+test=late +seed=2",
      "+test=b2b +seed=3",
      "+test=cut +seed=4",
      "+test=cut +seed=5",
      "+test=cut +seed=6",
      "+test=reset +seed=7",
      "+test=reset +seed=8",
      "+test=reload +seed=9",
      "+test=random +seed=10",
      "+test=random +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mandolin_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": null},
  "goal": {"figure": "bench_matrix_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
