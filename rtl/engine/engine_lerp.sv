// Bilinear interpolation of one matrix entry from its four grid neighbours.
module engine_lerp
  import mandolin_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        settings_clk,
  input  logic                        stage1_clk,
  input  logic                        stage2_clk,
  input  logic                        stage3_clk,
  input  logic                        stage4_clk,
  input  logic                        stage5_clk,
  input  logic [1:0]                  tile_order,    // {y, x} swap of the neighbour classes
  input  logic [7:0]                  tile_weight_x,
  input  logic [7:0]                  tile_weight_y,
  input  logic                        half_advance,
  input  logic [3:0][2*COEF_BITS-1:0] class_pairs,   // both halves, indexed by parity class
  output logic [COEF_BITS-1:0]        coef
);

  localparam int ROW_BITS = 20;
  localparam int SPAN_BITS = 21;
  localparam int ACC_BITS = 28;
  localparam int XY_BITS = COEF_BITS + 2;

  logic [1:0]                order;
  logic [7:0]                weight_x;
  logic [7:0]                weight_y;
  logic                      upper;
  logic [3:0][COEF_BITS-1:0] neighbours;

  logic signed [COEF_BITS-1:0] corner00;
  logic signed [COEF_BITS-1:0] corner10;
  logic signed [COEF_BITS-1:0] corner01;
  logic signed [COEF_BITS-1:0] corner11;

  logic signed [COEF_BITS-1:0] base;
  logic signed [COEF_BITS:0]   delta_x;
  logic signed [COEF_BITS:0]   delta_y;
  logic signed [XY_BITS-1:0]   delta_xy;

  logic [8:0][ROW_BITS-1:0]  row0_rows;
  logic [8:0][SPAN_BITS-1:0] span_rows;
  logic [8:0][ACC_BITS-1:0]  final_rows;
  logic [ROW_BITS-1:0]       row0_sum;
  logic [ROW_BITS-1:0]       row0_carry;
  logic [SPAN_BITS-1:0]      span_sum;
  logic [SPAN_BITS-1:0]      span_carry;
  logic [ACC_BITS-1:0]       final_sum;
  logic [ACC_BITS-1:0]       final_carry;

  logic [ROW_BITS-1:0]         row0_sum_q;
  logic [ROW_BITS-1:0]         row0_carry_q;
  logic [SPAN_BITS-1:0]        span_sum_q;
  logic [SPAN_BITS-1:0]        span_carry_q;
  logic [ROW_BITS-1:0]         row0;
  logic signed [SPAN_BITS-1:0] span;
  logic [ACC_BITS-1:0]         final_sum_q;
  logic [ACC_BITS-1:0]         final_carry_q;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [ACC_BITS-1:0] rounded;    // low half only carries into the result
  /* verilator lint_on UNUSEDSIGNAL */

  // MATRIX SETTINGS
  // Every interpolator holds its own copy behind its own clock gate. A shared
  // register would drive over 300 loads, and synthesis merges plain copies.
  always_ff @(posedge settings_clk) begin
    order <= tile_order;
    weight_x <= tile_weight_x;
    weight_y <= tile_weight_y;
  end

  // HALF SELECT
  // Each interpolator toggles its own select, because one shared register would
  // drive the 384 selects of all eight. The halves always come in pairs.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper <= 1'b0;
    end else if (half_advance) begin
      upper <= !upper;
    end
  end

  // NEIGHBOUR ORDER
  // A flipped axis swaps the two classes on it so that both weights stay below 256.
  for (genvar k = 0; k < 4; k++) begin : g_half
    assign neighbours[k] = upper ? class_pairs[k][2*COEF_BITS-1:COEF_BITS] : class_pairs[k][COEF_BITS-1:0];
  end

  always_ff @(posedge stage1_clk) begin
    corner00 <= neighbours[order ^ 2'd0];
    corner10 <= neighbours[order ^ 2'd1];
    corner01 <= neighbours[order ^ 2'd2];
    corner11 <= neighbours[order ^ 2'd3];
  end

  // DIFFERENCES
  always_ff @(posedge stage2_clk) begin
    base <= corner00;
    delta_x <= corner10 - corner00;
    delta_y <= corner01 - corner00;
    delta_xy <= XY_BITS'(corner11) - XY_BITS'(corner01) - XY_BITS'(corner10) + XY_BITS'(corner00);
  end

  // LERP IN X
  // The 0x80 below bit 8 of the row offset is the rounding half of the final shift by 16.
  for (genvar j = 0; j < 8; j++) begin : g_x_rows
    assign row0_rows[j] = weight_x[j] ? ROW_BITS'(delta_x) << j : '0;
    assign span_rows[j] = weight_x[j] ? SPAN_BITS'(delta_xy) << j : '0;
  end

  assign row0_rows[8] = {base, 8'h80};
  assign span_rows[8] = {delta_y, 8'h00};

  engine_reduce #(.WIDTH(ROW_BITS)) u_row0_reduce (
    .rows  (row0_rows),
    .sum   (row0_sum),
    .carry (row0_carry)
  );

  engine_reduce #(.WIDTH(SPAN_BITS)) u_span_reduce (
    .rows  (span_rows),
    .sum   (span_sum),
    .carry (span_carry)
  );

  always_ff @(posedge stage3_clk) begin
    row0_sum_q <= row0_sum;
    row0_carry_q <= row0_carry;
    span_sum_q <= span_sum;
    span_carry_q <= span_carry;
  end

  always_ff @(posedge stage4_clk) begin
    row0 <= row0_sum_q + row0_carry_q;
    span <= span_sum_q + span_carry_q;
  end

  // LERP IN Y AND ROUND
  for (genvar j = 0; j < 8; j++) begin : g_y_rows
    assign final_rows[j] = weight_y[j] ? ACC_BITS'(span) << j : '0;
  end

  assign final_rows[8] = {row0, 8'h00};

  engine_reduce #(.WIDTH(ACC_BITS)) u_final_reduce (
    .rows  (final_rows),
    .sum   (final_sum),
    .carry (final_carry)
  );

  always_ff @(posedge stage5_clk) begin
    final_sum_q <= final_sum;
    final_carry_q <= final_carry;
  end

  assign rounded = final_sum_q + final_carry_q;
  assign coef = rounded[ACC_BITS-1:ACC_BITS-COEF_BITS];

endmodule
