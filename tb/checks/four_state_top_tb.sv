`timescale 1ns/1ps
// Four-state run of the top: after both resets, no control output is X or Z while the streams stand idle.
module four_state_top_tb;

  import mandolin_pkg::*;

  localparam real CORE_PERIOD_NS = 0.888889;
  localparam real PIX_PERIOD_NS = 5.0;
  localparam real RESET_NS = 20.0;
  localparam int RUN_CYCLES = 1125;    // 1 us, or 200 pix_clk cycles

  // DUT PORTS
  logic                  pix_clk = 1'b0;
  logic                  pix_rst_n = 1'b0;
  logic [95:0]           s_axis_tdata = '0;
  logic [1:0]            s_axis_tuser = '0;
  logic                  s_axis_tlast = 1'b0;
  logic                  s_axis_tvalid = 1'b0;
  logic                  s_axis_tready;
  logic                  core_clk = 1'b0;
  logic                  core_rst_n = 1'b0;
  logic [127:0]          m_axis_tdata;
  logic [2:0]            m_axis_tuser;
  logic                  m_axis_tlast;
  logic                  m_axis_tvalid;
  logic                  m_axis_tready = 1'b1;
  logic                  scan_en = 1'b0;
  logic                  test_mode = 1'b0;
  logic [TOP_CHAINS-1:0] scan_in = '0;
  logic [TOP_CHAINS-1:0] scan_out;

  mandolin_top dut (
    .pix_clk       (pix_clk),
    .pix_rst_n     (pix_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(CORE_PERIOD_NS / 2) core_clk = !core_clk;
  always #(PIX_PERIOD_NS / 2) pix_clk = !pix_clk;

  // CHECK
  int checked = 0;
  int unknown = 0;

  initial begin
    #(RESET_NS);
    pix_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (RUN_CYCLES) begin
      @(negedge core_clk);
      checked++;
      // Icarus reads $isunknown of a concatenation wrongly, so an XOR reduction finds the X or Z bits
      if ((^{s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser}) === 1'bx) begin
        unknown++;
        $display("unknown at %0.3f ns: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b m_axis_tuser %b",
                 $realtime, s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser);
      end
    end
    $display("four-state checked %0d of %0d cycles, %0d unknown", checked, RUN_CYCLES, unknown);
    $finish;
  end

endmodule
