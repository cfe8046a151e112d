`timescale 1ns/1ps
// Four-state run of the engine: after reset, no control output is X or Z while the inputs stand idle.
module four_state_engine_tb;

  import mandolin_pkg::*;

  localparam real PERIOD_NS = 0.888889;
  localparam int RESET_CYCLES = 4;
  localparam int RUN_CYCLES = 200;

  // DUT PORTS
  logic                     core_clk = 1'b0;
  logic                     core_rst_n = 1'b0;
  logic                     ld_en = 1'b0;
  logic [1:0]               ld_class = '0;
  logic [7:0]               ld_addr = '0;
  logic [CLASS_BITS-1:0]    ld_data = '0;
  logic                     ld_idle;
  logic                     cfg_start = 1'b0;
  logic                     cfg_end = 1'b0;
  logic                     cfg_mosaic = 1'b0;
  logic [9:0]               cfg_row_length = '0;
  logic [9:0]               cfg_rows = '0;
  logic [15:0]              cfg_step_x = '0;
  logic [15:0]              cfg_step_y = '0;
  logic                     cw_en;
  logic [CW_ADDR_BITS-1:0]  cw_addr;
  logic [CW_BITS-1:0]       cw_data;
  logic                     cw_done;
  logic                     cw_first;
  logic [LANES-1:0]         cw_swap = '0;
  logic                     scan_en = 1'b0;
  logic                     test_mode = 1'b0;
  logic [ENGINE_CHAINS-1:0] scan_in = '0;
  logic [ENGINE_CHAINS-1:0] scan_out;

  mandolin_engine dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ld_en          (ld_en),
    .ld_class       (ld_class),
    .ld_addr        (ld_addr),
    .ld_data        (ld_data),
    .ld_idle        (ld_idle),
    .cfg_start      (cfg_start),
    .cfg_end        (cfg_end),
    .cfg_mosaic     (cfg_mosaic),
    .cfg_row_length (cfg_row_length),
    .cfg_rows       (cfg_rows),
    .cfg_step_x     (cfg_step_x),
    .cfg_step_y     (cfg_step_y),
    .cw_en          (cw_en),
    .cw_addr        (cw_addr),
    .cw_data        (cw_data),
    .cw_done        (cw_done),
    .cw_first       (cw_first),
    .cw_swap        (cw_swap),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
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
      if ((^{ld_idle, cw_en, cw_done, cw_first}) === 1'bx) begin
        unknown++;
        $display("unknown at %0.3f ns: ld_idle %b cw_en %b cw_done %b cw_first %b",
                 $realtime, ld_idle, cw_en, cw_done, cw_first);
      end
    end
    $display("four-state checked %0d of %0d cycles, %0d unknown", checked, RUN_CYCLES, unknown);
    $finish;
  end

endmodule
