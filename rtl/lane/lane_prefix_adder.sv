// Kogge-Stone adder, modulo 2**WIDTH.
module lane_prefix_adder #(
  parameter int WIDTH = 29
) (
  input  logic [WIDTH-1:0] first,
  input  logic [WIDTH-1:0] second,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  // GENERATE AND PROPAGATE
  // The prefix nets are kept because logic optimization otherwise folds the tree into a carry chain
  // twice as deep, which the accumulate loop cannot afford.
  (* keep *) logic [WIDTH-1:0] generate_bit [LEVELS+1];
  (* keep *) logic [WIDTH-1:0] propagate_bit [LEVELS+1];

  assign generate_bit[0] = first & second;
  assign propagate_bit[0] = first ^ second;

  // PREFIX LEVELS
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int DISTANCE = 1 << (level - 1);

    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
      if (bit_index < DISTANCE) begin : g_pass
        assign generate_bit[level][bit_index] = generate_bit[level-1][bit_index];
        assign propagate_bit[level][bit_index] = propagate_bit[level-1][bit_index];
      end else begin : g_merge
        assign generate_bit[level][bit_index] = generate_bit[level-1][bit_index] | (propagate_bit[level-1][bit_index] & generate_bit[level-1][bit_index-DISTANCE]);
        assign propagate_bit[level][bit_index] = propagate_bit[level-1][bit_index] & propagate_bit[level-1][bit_index-DISTANCE];
      end
    end
  end

  // SUM
  assign sum = propagate_bit[0] ^ {generate_bit[LEVELS][WIDTH-2:0], 1'b0};

endmodule
