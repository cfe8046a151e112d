// Rounding of a shifted band sum to an unsigned 16-bit band.
module lane_round
  import mandolin_pkg::*;
(
  input  logic                 core_clk,
  input  logic [BAND_BITS-1:0] trunc_in,
  input  logic                 below_zero_in,
  input  logic                 above_range_in,
  input  logic                 guard_in,
  input  logic                 sticky_in,
  output logic [BAND_BITS-1:0] band
);

  // INPUT FLOPS
  logic [BAND_BITS-1:0] trunc;
  logic below_zero;
  logic above_range;
  logic guard;

  // Round half up ignores sticky. The flop is kept so that round half to even can be patched in place.
  // verilator lint_off UNUSEDSIGNAL
  (* keep *) logic sticky;
  // verilator lint_on UNUSEDSIGNAL

  always_ff @(posedge core_clk) begin
    trunc <= trunc_in;
    below_zero <= below_zero_in;
    above_range <= above_range_in;
    guard <= guard_in;
    sticky <= sticky_in;
  end

  // ROUND HALF UP AND SATURATE
  logic [BAND_BITS:0] rounded;

  lane_prefix_adder #(
    .WIDTH (BAND_BITS + 1)
  ) u_increment (
    .first  ({1'b0, trunc}),
    .second ({{BAND_BITS{1'b0}}, guard}),
    .sum    (rounded)
  );

  assign band = below_zero ? '0 : (above_range || rounded[BAND_BITS]) ? '1 : rounded[BAND_BITS-1:0];

endmodule
