`timescale 1ns/1ps
// Four-state run of the lane: after reset, no control output is X or Z while the inputs stand idle.
module four_state_lane_tb;

  import mandolin_pkg::*;

  localparam real PERIOD_NS = 0.888889;
  localparam int RESET_CYCLES = 4;
  localparam int RUN_CYCLES = 200;

  // DUT PORTS
  logic                    core_clk = 1'b0;
  logic                    core_rst_n = 1'b0;
  logic                    sp_shift = 1'b0;
  logic                    sp_load = 1'b0;
  logic [SLICE_BITS-1:0]   sp_data = '0;
  logic                    sp_first = 1'b0;
  logic                    sp_frame = 1'b0;
  logic                    sp_empty = 1'b0;
  logic                    sp_taken;
  logic                    cfg_mosaic = 1'b0;
  logic [3:0]              cfg_round = '0;
  logic                    cw_en = 1'b0;
  logic [CW_ADDR_BITS-1:0] cw_addr = '0;
  logic [CW_BITS-1:0]      cw_data = '0;
  logic                    cw_done = 1'b0;
  logic                    cw_first = 1'b0;
  logic                    cw_swap;
  logic [BAND_BITS-1:0]    band_data;
  logic                    band_valid;
  logic                    band_last;
  logic                    band_ready = 1'b1;
  logic                    scan_en = 1'b0;
  logic                    test_mode = 1'b0;
  logic [LANE_CHAINS-1:0]  scan_in = '0;
  logic [LANE_CHAINS-1:0]  scan_out;

  mandolin_lane dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .sp_shift   (sp_shift),
    .sp_load    (sp_load),
    .sp_data    (sp_data),
    .sp_first   (sp_first),
    .sp_frame   (sp_frame),
    .sp_empty   (sp_empty),
    .sp_taken   (sp_taken),
    .cfg_mosaic (cfg_mosaic),
    .cfg_round  (cfg_round),
    .cw_en      (cw_en),
    .cw_addr    (cw_addr),
    .cw_data    (cw_data),
    .cw_done    (cw_done),
    .cw_first   (cw_first),
    .cw_swap    (cw_swap),
    .band_data  (band_data),
    .band_valid (band_valid),
    .band_last  (band_last),
    .band_ready (band_ready),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(PERIOD_NS / 2) core_clk = !core_clk;

  // CHECK
  int checked = 0;
  int unknown = 0;

  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    core_rst_n <= 1'b1;
    repeat (RUN_CYCLES) begin
      @(negedge core_clk);
      checked++;
      // Icarus reads $isunknown of a concatenation wrongly, so an XOR reduction finds the X or Z bits
      if ((^{sp_taken, cw_swap, band_valid, band_last}) === 1'bx) begin
        unknown++;
        $display("unknown at %0.3f ns: sp_taken %b cw_swap %b band_valid %b band_last %b",
                 $realtime, sp_taken, cw_swap, band_valid, band_last);
      end
    end
    $display("four-state checked %0d of %0d cycles, %0d unknown", checked, RUN_CYCLES, unknown);
    $finish;
  end

endmodule
