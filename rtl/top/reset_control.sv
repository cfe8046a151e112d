// Reset synchronizers for both clock domains and the core reset pipeline.
module reset_control (
  input  logic       pix_clk,
  input  logic       core_clk,
  input  logic       pix_rst_n,
  input  logic       core_rst_n,
  input  logic       test_mode,
  output logic       pix_write_rst_n,   // ingress and FIFO write side
  output logic       pix_accept,        // low from the assertion of either reset, on pix_clk after the release
  output logic       read_rst_n,        // FIFO read side and decoder parser
  output logic       decoder_rst_n,
  output logic       gatherer_rst_n,
  output logic       merge_rst_n,
  output logic       broadcast_rst_n,   // top registers between engine and lanes
  output logic       engine_rst_n,
  output logic [3:0] lane_rst_n
);

  logic pix_in_pix_n;
  logic core_in_pix_n;
  logic pix_in_core_n;
  logic core_in_core_n;
  logic core_stage_n;
  logic pix_stage_n;
  logic pix_in_pix_early_n;
  logic core_in_pix_early_n;

  // SYNCHRONIZERS
  reset_sync u_pix_in_pix (
    .clk         (pix_clk),
    .rst_n_async (pix_rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (pix_in_pix_n),
    .rst_n_early (pix_in_pix_early_n)
  );

  reset_sync u_core_in_pix (
    .clk         (pix_clk),
    .rst_n_async (core_rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (core_in_pix_n),
    .rst_n_early (core_in_pix_early_n)
  );

  reset_sync u_pix_in_core (
    .clk         (core_clk),
    .rst_n_async (pix_rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (pix_in_core_n),
    .rst_n_early ()
  );

  reset_sync u_core_in_core (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (core_in_core_n),
    .rst_n_early ()
  );

  // PIXEL DOMAIN
  // The write side takes no extra stage, because each pix_clk edge of delay
  // on assertion lengthens the minimum reset.
  assign pix_write_rst_n = pix_in_pix_n & core_in_pix_n;

  // The input port takes no transfer from the assertion of either reset: the write side's reset arrives only at
  // the third pix_clk edge, and the FIFO's read side may be in reset already.
  assign pix_accept = pix_in_pix_early_n & core_in_pix_early_n;

  // CORE PIPELINE
  always_ff @(posedge core_clk) begin
    core_stage_n <= core_in_core_n;
    pix_stage_n <= pix_in_core_n;
  end

  // One flop for each consumer, placed near it. The keep attribute stops
  // synthesis from merging the copies into one.
  (* keep *)
  always_ff @(posedge core_clk) begin
    read_rst_n <= core_stage_n & pix_stage_n;
    decoder_rst_n <= core_stage_n;
    gatherer_rst_n <= core_stage_n;
    merge_rst_n <= core_stage_n;
    broadcast_rst_n <= core_stage_n;
    engine_rst_n <= core_stage_n;
  end

  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic rst_n_q;

    (* keep *)
    always_ff @(posedge core_clk) begin
      rst_n_q <= core_stage_n;
    end

    assign lane_rst_n[l] = rst_n_q;
  end

endmodule
