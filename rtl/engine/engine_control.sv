// Matrix handover with the lanes and the bank read pipeline.
module engine_control
  import mandolin_pkg::*;
#(
  parameter int STAGES = 5
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              frame_start,
  input  logic              frame_end,
  input  logic [LANES-1:0]  swap,
  input  logic              tiles_left,
  input  logic              tile_first,
  input  logic              tile_mosaic,
  input  logic [3:0][7:0]   tile_base,
  input  logic              matrix_done,
  output logic              start,
  output logic              mosaic,
  output logic              first,
  output logic              half,
  output logic              read,
  output logic [3:0][7:0]   read_address,
  output logic [STAGES-1:0] stage_load,
  output logic              word_valid,
  output logic              word_last,
  output logic              ld_idle
);

  localparam logic [5:0] READS_5X5 = 6'(NODE_WORDS);
  localparam logic [5:0] READS_4X4 = 6'(16 * 16 / CLASS_COEFS);

  logic              building;
  logic              start_pending;
  logic              frame_open;
  logic              swap_pending;
  logic [LANES-1:0]  swap_seen;
  logic              lanes_half;      // half that the lanes read
  logic [5:0]        reads_left;
  logic              lower_valid;
  logic              upper_valid;
  logic              read_last;
  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0] stage_last;

  logic swap_all;
  logic swap_none;
  logic released;
  logic half_free;
  logic start_next;
  logic start_first;
  logic building_next;
  logic start_pending_next;
  logic frame_open_next;

  // HANDOVER
  // A new frame's tile 0 overwrites a matrix that no lane has swapped to, because
  // that one was built past the end of a cut frame and no token will ever use it.
  assign swap_all = &(swap_seen | swap);
  assign swap_none = ~|(swap_seen | swap);
  assign released = swap_pending && swap_all;
  assign half_free = !swap_pending || released;
  assign start_next = !building && !start_pending && !frame_start && !frame_end && tiles_left && half_free;
  assign start_first = !building && start_pending && (half_free || swap_none);
  assign start = start_next || start_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap_pending <= 1'b0;
      swap_seen <= '0;
      lanes_half <= 1'b1;
    end else if (matrix_done) begin
      swap_pending <= 1'b1;
      swap_seen <= '0;
    end else if (released) begin
      swap_pending <= 1'b0;
      swap_seen <= '0;
      lanes_half <= !lanes_half;
    end else if (start_first) begin
      swap_pending <= 1'b0;
    end else if (swap_pending) begin
      swap_seen <= swap_seen | swap;
    end
  end

  // FRAME STATE
  assign building_next = start || (building && !matrix_done);
  assign start_pending_next = frame_start || (start_pending && !start_first);
  assign frame_open_next = frame_start || (frame_open && !frame_end);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      building <= 1'b0;
      start_pending <= 1'b0;
      frame_open <= 1'b0;
      ld_idle <= 1'b1;
    end else begin
      building <= building_next;
      start_pending <= start_pending_next;
      frame_open <= frame_open_next;
      ld_idle <= !(building_next || start_pending_next || frame_open_next);
    end
  end

  // MATRIX SETTINGS
  always_ff @(posedge clk) begin
    if (start) begin
      mosaic <= tile_mosaic;
      first <= tile_first;
      half <= !(lanes_half ^ released);
    end
  end

  // BANK READS
  // A class word is read every other cycle and the banks hold it at their outputs
  // while its two halves pass to the interpolators.
  assign read = (reads_left != 6'd0) && !lower_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads_left <= 6'd0;
    end else if (start) begin
      reads_left <= tile_mosaic ? READS_5X5 : READS_4X4;
    end else if (read) begin
      reads_left <= reads_left - 6'd1;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_address
    always_ff @(posedge clk) begin
      if (start) begin
        read_address[k] <= tile_base[k];
      end else if (read) begin
        read_address[k] <= read_address[k] + 8'd1;
      end
    end
  end

  // PIPELINE VALIDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lower_valid <= 1'b0;
      upper_valid <= 1'b0;
      read_last <= 1'b0;
      stage_valid <= '0;
      stage_last <= '0;
    end else begin
      lower_valid <= read;
      upper_valid <= lower_valid;
      read_last <= (read && reads_left == 6'd1) || (read_last && !start);
      stage_valid <= {stage_valid[STAGES-2:0], lower_valid || upper_valid};
      stage_last <= {stage_last[STAGES-2:0], read_last && upper_valid};
    end
  end

  assign stage_load = {stage_valid[STAGES-2:0], lower_valid || upper_valid};
  assign word_valid = stage_valid[STAGES-1];
  assign word_last = stage_last[STAGES-1];

endmodule
