// Carry-save tree that reduces equal-width operands to a sum and a carry vector.
module lane_adder_tree #(
  parameter int INPUTS = 12,
  parameter int WIDTH = 29
) (
  input  logic [INPUTS-1:0][WIDTH-1:0] operands,
  output logic [WIDTH-1:0]             sum,
  output logic [WIDTH-1:0]             carry
);

  // LEVEL SIZES
  function automatic int rows_after(int levels);
    int rows;
    rows = INPUTS;
    for (int level = 0; level < levels; level++) begin
      rows = rows / 3 * 2 + rows % 3;
    end
    return rows;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  if (INPUTS < 2) begin : g_inputs_check
    $error("lane_adder_tree needs at least two operands");
  end

  // FULL-ADDER LEVELS
  // Carries out of the top bit are dropped, so every sum is taken modulo 2**WIDTH.
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int ROWS = rows_after(level);
    logic [ROWS-1:0][WIDTH-1:0] row;

    if (level == 0) begin : g_operands
      assign row = operands;
    end else begin : g_compress
      localparam int ABOVE = rows_after(level - 1);
      localparam int GROUPS = ABOVE / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [WIDTH-1:0] first;
        logic [WIDTH-1:0] second;
        logic [WIDTH-1:0] third;
        logic [WIDTH-2:0] majority;

        assign first = g_level[level-1].row[3*group];
        assign second = g_level[level-1].row[3*group+1];
        assign third = g_level[level-1].row[3*group+2];
        assign majority = (first[WIDTH-2:0] & second[WIDTH-2:0]) | (first[WIDTH-2:0] & third[WIDTH-2:0]) | (second[WIDTH-2:0] & third[WIDTH-2:0]);
        assign row[2*group] = first ^ second ^ third;
        assign row[2*group+1] = {majority, 1'b0};
      end

      for (genvar rest = 0; rest < ABOVE % 3; rest++) begin : g_pass
        assign row[2*GROUPS+rest] = g_level[level-1].row[3*GROUPS+rest];
      end
    end
  end

  assign sum = g_level[LEVELS].row[0];
  assign carry = g_level[LEVELS].row[1];

endmodule
