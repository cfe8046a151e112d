{
  "top": "mandolin_top",
  "files": [
    "rtl/common/mandolin_pkg.sv",
    "rtl/common/cdc_sync.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/regfile_128x64.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/lane/lane_accumulate.sv",
    "rtl/lane/lane_adder_tree.sv",
    "rtl/lane/lane_band_buffer.sv",
    "rtl/lane/lane_multiply.sv",
    "rtl/lane/lane_prefix_adder.sv",
    "rtl/lane/lane_round.sv",
    "rtl/lane/mandolin_lane.sv",
    "rtl/engine/engine_compress.sv",
    "rtl/engine/engine_control.sv",
    "rtl/engine/engine_gearbox.sv",
    "rtl/engine/engine_lerp.sv",
    "rtl/engine/engine_reduce.sv",
    "rtl/engine/engine_tile.sv",
    "rtl/engine/mandolin_engine.sv",
    "rtl/top/async_fifo.sv",
    "rtl/top/dispatch.sv",
    "rtl/top/gatherer_memory.sv",
    "rtl/top/gatherer_slicer.sv",
    "rtl/top/gatherer_stream.sv",
    "rtl/top/gatherer_stride.sv",
    "rtl/top/mandolin_top.sv",
    "rtl/top/merge_lane.sv",
    "rtl/top/output_merge.sv",
    "rtl/top/packet_decoder.sv",
    "rtl/top/pixel_ingress.sv",
    "rtl/top/reset_control.sv",
    "rtl/top/superpixel_gatherer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    },
    {
      "port": "pix_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "pix_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "top_tb",
    "files": [
      "tb/top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload5 +case=top_workload5,top_narrow5,top_narrowest5",
      "+test=workload4 +case=top_workload4,top_narrowest4",
      "+test=tiles +case=top_tiles,top_cut_lag +seed=3",
      "+test=config +case=top_config,top_config_default +seed=4",
      "+test=lines +seed=5",
      "+test=cut +case=top_cut,top_cut_midline +seed=6",
      "+test=packets +case=top_packets,top_packets_edge,top_packets_open +seed=7 +test_mode=1",
      "+test=reset_core +case=top_reset4 +seed=11",
      "+test=reset_pix +case=top_reset4 +seed=12",
      "+test=reset_both +case=top_reset4 +seed=13",
      "+test=reset_core +case=top_reset5 +seed=14 +iterations=6",
      "+test=reset_pix +case=top_reset5 +seed=15"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mandolin_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "mandolin_lane",
    "mandolin_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": null
  },
  "goal": {
    "figure": "bench_pixel_rate_mpix",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
