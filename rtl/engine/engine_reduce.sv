// Wallace tree reducing nine rows to a carry-save pair in four adder levels.
module engine_reduce #(
  parameter int WIDTH = 8
) (
  input  logic [8:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]      sum,
  output logic [WIDTH-1:0]      carry
);

  logic [5:0][WIDTH-1:0] level1;
  logic [3:0][WIDTH-1:0] level2;
  logic [1:0][WIDTH-1:0] level3;

  // LEVEL 1
  for (genvar g = 0; g < 3; g++) begin : g_level1
    engine_compress #(.WIDTH(WIDTH)) u_compress (
      .a     (rows[3*g]),
      .b     (rows[3*g+1]),
      .c     (rows[3*g+2]),
      .sum   (level1[2*g]),
      .carry (level1[2*g+1])
    );
  end

  // LEVEL 2
  for (genvar g = 0; g < 2; g++) begin : g_level2
    engine_compress #(.WIDTH(WIDTH)) u_compress (
      .a     (level1[3*g]),
      .b     (level1[3*g+1]),
      .c     (level1[3*g+2]),
      .sum   (level2[2*g]),
      .carry (level2[2*g+1])
    );
  end

  // LEVELS 3 AND 4
  engine_compress #(.WIDTH(WIDTH)) u_level3 (
    .a     (level2[0]),
    .b     (level2[1]),
    .c     (level2[2]),
    .sum   (level3[0]),
    .carry (level3[1])
  );

  engine_compress #(.WIDTH(WIDTH)) u_level4 (
    .a     (level3[0]),
    .b     (level3[1]),
    .c     (level2[3]),
    .sum   (sum),
    .carry (carry)
  );

endmodule
