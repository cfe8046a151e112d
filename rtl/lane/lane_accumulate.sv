// Segmented band sums, the band accumulator and the shift to the rounding position.
module lane_accumulate
  import mandolin_pkg::*;
#(
  parameter int GROUPS = 6
) (
  input  logic                             core_clk,
  input  logic [GROUPS-1:0][SUM_BITS-1:0]  group_sum,
  input  logic [GROUPS-1:0][SUM_BITS-1:0]  group_carry,
  input  logic [GROUPS-1:0]                closing,       // groups that end the open band
  input  logic [GROUPS-1:0]                opening,       // groups that start the next band
  input  logic                             boundary,      // accumulate cycle
  input  logic                             close,         // accumulate cycle
  input  logic [3:0]                       position,      // shift cycle
  output logic [BAND_BITS-1:0]             trunc,
  output logic                             below_zero,
  output logic                             above_range,
  output logic                             guard,
  output logic                             sticky
);

  localparam int FRACTION = 15;
  localparam int SHIFT_BITS = SUM_BITS + FRACTION;

  // SEGMENT TREES
  logic [2*GROUPS-1:0][SUM_BITS-1:0] closing_operands;
  logic [2*GROUPS-1:0][SUM_BITS-1:0] opening_operands;
  logic [SUM_BITS-1:0] closing_tree_sum;
  logic [SUM_BITS-1:0] closing_tree_carry;
  logic [SUM_BITS-1:0] opening_tree_sum;
  logic [SUM_BITS-1:0] opening_tree_carry;
  logic [SUM_BITS-1:0] closing_sum;
  logic [SUM_BITS-1:0] closing_carry;
  logic [SUM_BITS-1:0] opening_sum;
  logic [SUM_BITS-1:0] opening_carry;

  for (genvar group = 0; group < GROUPS; group++) begin : g_mask
    assign closing_operands[2*group] = {SUM_BITS{closing[group]}} & group_sum[group];
    assign closing_operands[2*group+1] = {SUM_BITS{closing[group]}} & group_carry[group];
    assign opening_operands[2*group] = {SUM_BITS{opening[group]}} & group_sum[group];
    assign opening_operands[2*group+1] = {SUM_BITS{opening[group]}} & group_carry[group];
  end

  lane_adder_tree #(
    .INPUTS (2 * GROUPS),
    .WIDTH  (SUM_BITS)
  ) u_closing_tree (
    .operands (closing_operands),
    .sum      (closing_tree_sum),
    .carry    (closing_tree_carry)
  );

  lane_adder_tree #(
    .INPUTS (2 * GROUPS),
    .WIDTH  (SUM_BITS)
  ) u_opening_tree (
    .operands (opening_operands),
    .sum      (opening_tree_sum),
    .carry    (opening_tree_carry)
  );

  always_ff @(posedge core_clk) begin
    closing_sum <= closing_tree_sum;
    closing_carry <= closing_tree_carry;
    opening_sum <= opening_tree_sum;
    opening_carry <= opening_tree_carry;
  end

  // ACCUMULATE
  logic [SUM_BITS-1:0] accumulator;
  logic [SUM_BITS-1:0] close_sum;
  logic [SUM_BITS-1:0] close_carry;
  logic [SUM_BITS-1:0] band_total;
  logic [SUM_BITS-1:0] opening_total;
  logic [SUM_BITS-1:0] band_sum;

  lane_adder_tree #(
    .INPUTS (3),
    .WIDTH  (SUM_BITS)
  ) u_close_tree (
    .operands ({accumulator, closing_sum, closing_carry}),
    .sum      (close_sum),
    .carry    (close_carry)
  );

  lane_prefix_adder #(
    .WIDTH (SUM_BITS)
  ) u_band_adder (
    .first  (close_sum),
    .second (close_carry),
    .sum    (band_total)
  );

  lane_prefix_adder #(
    .WIDTH (SUM_BITS)
  ) u_opening_adder (
    .first  (opening_sum),
    .second (opening_carry),
    .sum    (opening_total)
  );

  always_ff @(posedge core_clk) begin
    accumulator <= boundary ? opening_total : band_total;
  end

  always_ff @(posedge core_clk) begin
    if (close) begin
      band_sum <= band_total;
    end
  end

  // SHIFT AND GUARD
  logic signed [SHIFT_BITS-1:0] extended;
  logic signed [SHIFT_BITS-1:0] shifted;

  assign extended = {band_sum, {FRACTION{1'b0}}};
  assign shifted = extended >>> position;
  assign trunc = shifted[FRACTION+BAND_BITS-1:FRACTION];
  assign below_zero = band_sum[SUM_BITS-1];
  assign above_range = !band_sum[SUM_BITS-1] && (|shifted[SHIFT_BITS-2:FRACTION+BAND_BITS]);
  assign guard = shifted[FRACTION-1];
  assign sticky = |shifted[FRACTION-2:0];

endmodule
