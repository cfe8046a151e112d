// Tile position on the node grid, stepped through a frame by running sums.
module engine_tile
  import mandolin_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            frame_start,
  input  logic            frame_end,
  input  logic            frame_mosaic,
  input  logic [9:0]      frame_row_length,
  input  logic [9:0]      frame_rows,
  input  logic [15:0]     frame_step_x,
  input  logic [15:0]     frame_step_y,
  input  logic            advance,
  output logic            tiles_left,
  output logic            first,
  output logic            mosaic,
  output logic [1:0]      order,
  output logic [7:0]      weight_x,
  output logic [7:0]      weight_y,
  output logic [3:0][7:0] base
);

  localparam int POSITION_BITS = GRID_FRAC + 5;
  localparam logic [4:0] X_LIMIT = 5'd5;
  localparam logic [4:0] Y_LIMIT = 5'd3;

  logic [6:0]               last_tile;
  logic [9:0]               last_row;
  logic [15:0]              step_x;
  logic [15:0]              step_y;
  logic [POSITION_BITS-1:0] position_x;  // u5.12
  logic [POSITION_BITS-1:0] position_y;
  logic [6:0]               tile;
  logic [9:0]               row;

  logic       beyond_x;
  logic       beyond_y;
  logic [2:0] node_col;
  logic [1:0] node_row;

  // FRAME SEQUENCE
  always_ff @(posedge clk) begin
    if (frame_start) begin
      mosaic <= frame_mosaic;
      last_tile <= (frame_row_length == 10'd0) ? 7'd0 : 7'((frame_row_length - 10'd1) >> 3);
      last_row <= (frame_rows == 10'd0) ? 10'd0 : frame_rows - 10'd1;
      step_x <= frame_step_x;
      step_y <= frame_step_y;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tiles_left <= 1'b0;
    end else if (frame_start) begin
      tiles_left <= 1'b1;
    end else if (frame_end) begin
      tiles_left <= 1'b0;
    end else if (advance && tile == last_tile && row == last_row) begin
      tiles_left <= 1'b0;
    end
  end

  // Positions hold once past the last node interval, so five integer bits are enough.
  always_ff @(posedge clk) begin
    if (frame_start) begin
      first <= 1'b1;
      tile <= 7'd0;
      row <= 10'd0;
      position_x <= '0;
      position_y <= '0;
    end else if (advance) begin
      first <= 1'b0;
      if (tile == last_tile) begin
        tile <= 7'd0;
        position_x <= '0;
        row <= row + 10'd1;
        if (!beyond_y) begin
          position_y <= position_y + POSITION_BITS'(step_y);
        end
      end else begin
        tile <= tile + 7'd1;
        if (!beyond_x) begin
          position_x <= position_x + POSITION_BITS'(step_x);
        end
      end
    end
  end

  // NODE AND WEIGHTS
  // At or past the last node the neighbour on the far side takes the whole weight.
  // That is folded into the class order with a weight of zero.
  assign beyond_x = position_x[POSITION_BITS-1:GRID_FRAC] >= X_LIMIT;
  assign beyond_y = position_y[POSITION_BITS-1:GRID_FRAC] >= Y_LIMIT;
  assign node_col = beyond_x ? 3'd4 : position_x[GRID_FRAC+2:GRID_FRAC];
  assign node_row = beyond_y ? 2'd2 : position_y[GRID_FRAC+1:GRID_FRAC];
  assign weight_x = beyond_x ? 8'd0 : position_x[GRID_FRAC-1:GRID_FRAC-8];
  assign weight_y = beyond_y ? 8'd0 : position_y[GRID_FRAC-1:GRID_FRAC-8];
  assign order = {node_row[0] ^ beyond_y, node_col[0] ^ beyond_x};

  // CLASS BASE ADDRESSES
  for (genvar k = 0; k < 4; k++) begin : g_base
    localparam logic CLASS_X = 1'(k % 2);
    localparam logic CLASS_Y = 1'(k / 2);

    logic [1:0] pair_col;
    logic       pair_row;

    // The neighbour of this class is the node itself or the next one on each axis
    assign pair_col = node_col[2:1] + 2'(node_col[0] & !CLASS_X);
    assign pair_row = node_row[1] | (node_row[0] & !CLASS_Y);
    assign base[k] = (pair_row ? 8'(3 * NODE_WORDS) : 8'd0) + 8'(pair_col) * 8'(NODE_WORDS);
  end

endmodule
