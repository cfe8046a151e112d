// Booth multipliers of one product group, reduced to a carry-save pair over two cycles.
module lane_multiply
  import mandolin_pkg::*;
#(
  parameter int PRODUCTS = 2
) (
  input  logic                                core_clk,
  input  logic [PRODUCTS-1:0][COEF_BITS-1:0]  coefficients,   // macro outputs
  input  logic [PRODUCTS-1:0][PIXEL_BITS-1:0] pixels,         // operand register
  output logic [SUM_BITS-1:0]                 sum,
  output logic [SUM_BITS-1:0]                 carry
);

  localparam int DIGITS = COEF_BITS / 2;
  localparam int ROW_BITS = PIXEL_BITS + 2;
  localparam int ROWS = PRODUCTS * DIGITS;

  // Each row is stored with its sign bit inverted, which adds 2**(ROW_BITS-1) at the row's weight and
  // saves the sign extension. One constant row takes all of these offsets back out.
  function automatic logic [SUM_BITS-1:0] row_offsets();
    logic [SUM_BITS-1:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      total = total - (SUM_BITS'(PRODUCTS) << (ROW_BITS - 1 + 2 * digit));
    end
    return total;
  endfunction

  logic [ROWS:0][SUM_BITS-1:0] rows;
  logic [SUM_BITS-1:0] tree_sum;
  logic [SUM_BITS-1:0] tree_carry;

  for (genvar product = 0; product < PRODUCTS; product++) begin : g_product
    logic [COEF_BITS:0] padded;
    logic [DIGITS-1:0] one;
    logic [DIGITS-1:0] two;
    logic [DIGITS-1:0] negative;
    logic [PIXEL_BITS-1:0] pixel;
    logic [PIXEL_BITS:0] pixel_negated;

    // OPERAND CYCLE
    assign padded = {coefficients[product], 1'b0};

    for (genvar digit = 0; digit < DIGITS; digit++) begin : g_recode
      logic [2:0] window;

      assign window = padded[2*digit+2:2*digit];

      always_ff @(posedge core_clk) begin
        one[digit] <= window[1] ^ window[0];
        two[digit] <= (window == 3'b100) || (window == 3'b011);
        negative[digit] <= window[2];
      end
    end

    always_ff @(posedge core_clk) begin
      pixel <= pixels[product];
      pixel_negated <= -{1'b0, pixels[product]};
    end

    // PARTIAL PRODUCTS
    for (genvar digit = 0; digit < DIGITS; digit++) begin : g_row
      logic [ROW_BITS-1:0] base;
      logic [ROW_BITS-1:0] value;

      assign base = negative[digit] ? {pixel_negated[PIXEL_BITS], pixel_negated} : {2'b00, pixel};
      assign value = ({ROW_BITS{one[digit]}} & base) | ({ROW_BITS{two[digit]}} & {base[ROW_BITS-2:0], 1'b0});
      assign rows[product*DIGITS+digit] = SUM_BITS'({~value[ROW_BITS-1], value[ROW_BITS-2:0]}) << (2 * digit);
    end
  end

  assign rows[ROWS] = row_offsets();

  // REDUCTION
  lane_adder_tree #(
    .INPUTS (ROWS + 1),
    .WIDTH  (SUM_BITS)
  ) u_tree (
    .operands (rows),
    .sum      (tree_sum),
    .carry    (tree_carry)
  );

  always_ff @(posedge core_clk) begin
    sum <= tree_sum;
    carry <= tree_carry;
  end

endmodule
