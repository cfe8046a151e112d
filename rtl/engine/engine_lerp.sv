// Bilinear interpolation of one matrix entry from its four grid neighbours.
module engine_lerp
  import mandolin_pkg::*;
(
  input  logic                      stage1_clk,
  input  logic                      stage2_clk,
  input  logic [1:0]                order,       // {y, x} swap of the neighbour classes
  input  logic [7:0]                weight_x,
  input  logic [7:0]                weight_y,
  input  logic [3:0][COEF_BITS-1:0] neighbours,  // indexed by parity class
  output logic [COEF_BITS-1:0]      coef
);

  logic signed [COEF_BITS-1:0] corner00;
  logic signed [COEF_BITS-1:0] corner10;
  logic signed [COEF_BITS-1:0] corner01;
  logic signed [COEF_BITS-1:0] corner11;

  logic signed [COEF_BITS:0]   lower_delta;
  logic signed [COEF_BITS:0]   upper_delta;

  logic signed [COEF_BITS-1:0] base;
  logic signed [COEF_BITS:0]   delta_x;
  logic signed [COEF_BITS:0]   delta_y;
  logic signed [COEF_BITS+1:0] delta_xy;

  logic signed [8:0]  weight_x_signed;
  logic signed [8:0]  weight_y_signed;
  logic signed [19:0] row0_offset;
  logic signed [20:0] span_offset;
  logic signed [19:0] row0;
  logic signed [20:0] span;
  logic signed [27:0] row0_scaled;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [27:0] rounded;       // low half only carries into the result
  /* verilator lint_on UNUSEDSIGNAL */

  // NEIGHBOUR ORDER
  // A flipped axis swaps the two classes on it so that both weights stay below 256.
  assign corner00 = neighbours[order ^ 2'd0];
  assign corner10 = neighbours[order ^ 2'd1];
  assign corner01 = neighbours[order ^ 2'd2];
  assign corner11 = neighbours[order ^ 2'd3];

  // DIFFERENCES
  assign lower_delta = corner10 - corner00;
  assign upper_delta = corner11 - corner01;

  always_ff @(posedge stage1_clk) begin
    base <= corner00;
    delta_x <= lower_delta;
    delta_y <= corner01 - corner00;
    delta_xy <= upper_delta - lower_delta;
  end

  // LERP IN X
  // The 0x80 below bit 8 of the offset is the rounding half of the final shift by 16.
  assign weight_x_signed = {1'b0, weight_x};
  assign row0_offset = {base, 8'h80};
  assign span_offset = {delta_y, 8'h00};

  always_ff @(posedge stage2_clk) begin
    row0 <= row0_offset + delta_x * weight_x_signed;
    span <= span_offset + delta_xy * weight_x_signed;
  end

  // LERP IN Y AND ROUND
  assign weight_y_signed = {1'b0, weight_y};
  assign row0_scaled = {row0, 8'h00};
  assign rounded = row0_scaled + span * weight_y_signed;
  assign coef = rounded[27:16];

endmodule
