// Reset synchronizer: asynchronous assert, synchronous release, then two plain flops.
// rst_n_early is the synchronizer's second stage: low from the assertion, without a clock edge, and high again
// two edges after the release.
module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_n_sync,
  output logic rst_n_early
);

  logic catch_n;
  logic release_n;
  logic retime1_n;
  logic rst_n_in;

  // Scan controls the reset from its port in test mode
  assign rst_n_in = test_mode ? 1'b1 : rst_n_async;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      catch_n <= 1'b0;
      release_n <= 1'b0;
    end else begin
      catch_n <= 1'b1;
      release_n <= catch_n;
    end
  end

  assign rst_n_early = release_n;

  // Plain flops so that the assertion reaches the logic on a clock edge too
  always_ff @(posedge clk) begin
    retime1_n <= test_mode ? rst_n_async : release_n;
    rst_n_sync <= retime1_n;
  end

endmodule
