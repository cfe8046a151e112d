// Reads superpixels out of the line buffer and deals them to the lanes in tile order.
module dispatch
  import mandolin_pkg::LANES, mandolin_pkg::SP_BITS, mandolin_pkg::SLICE_BITS;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // LINE BUFFER
  input  logic               superpixel_ready,    // a superpixel has all its slices written
  input  logic               stride_ready,
  output logic               group_start,
  input  logic [1:0]         group_first,         // per group parity, from the write side
  input  logic [1:0]         group_last,
  input  logic [1:0]         group_end,
  output logic               read_request,
  output logic               read_first,
  input  logic               read_grant,
  input  logic [59:0]        read_data,

  // CONFIGURATION OF THE FRAME BEING WRITTEN
  input  logic               frame_mosaic,
  input  logic [3:0]         frame_round,
  input  logic [9:0]         frame_row_length,
  input  logic [9:0]         frame_rows,
  input  logic [15:0]        frame_step_x,
  input  logic [15:0]        frame_step_y,
  output logic               frame_taken,

  // LANES
  output logic [LANES-1:0]   sp_shift,
  output logic [LANES-1:0]   sp_load,
  output logic [SLICE_BITS-1:0] sp_data,
  output logic               sp_first,
  output logic               sp_frame,
  output logic               sp_empty,
  output logic               sp_cfg_mosaic,
  output logic [3:0]         sp_cfg_round,
  input  logic [LANES-1:0]   sp_taken,

  // ENGINE
  output logic               cfg_start,
  output logic               cfg_end,
  output logic               cfg_mosaic,
  output logic [9:0]         cfg_row_length,
  output logic [9:0]         cfg_rows,
  output logic [15:0]        cfg_step_x,
  output logic [15:0]        cfg_step_y,

  // ORDER QUEUE
  output logic               ord_valid,
  input  logic               ord_ready,
  output logic [1:0]         ord_lane,
  output logic               ord_mosaic,
  output logic               ord_row_last,
  output logic               ord_frame_first,
  output logic               ord_frame_last,

  output logic               idle
);

  typedef enum logic [1:0] {
    WAIT,
    READ,
    SEND,
    EMPTY
  } state_t;

  state_t           state;
  logic             parity;                // group parity being read
  logic             frame_open;            // cfg_start sent, cfg_end not yet
  logic             first_group;
  logic [9:0]       position;              // superpixel in the row
  logic [9:0]       remaining;             // superpixels left in the row, this one included
  logic [2:0]       line;
  logic [1:0]       empty_lane;
  logic [LANES-1:0] credit;
  logic [LANES-1:0] taken;
  logic             capture_valid;
  logic [2:0]       capture_line;
  logic             config_clk;
  logic [3:0]       cfg_round;
  logic [SP_BITS-1:0] superpixel;
  logic [2:0]       beats;                 // serializer beats still to send
  logic             serial_start;
  logic [1:0]       serial_lane;

  logic             frame_ending;
  logic             lanes_clear;
  logic             end_frame;
  logic             copy_config;
  logic             last_read;
  logic             row_last;
  logic [1:0]       lane;
  logic             send;
  logic             send_empty;
  logic             need_empties;

  // GROUP SEQUENCING
  // The end of a frame is checked before a new group, because a cut at a group boundary is flagged
  // before any slice of the next frame can be written.
  assign frame_ending = (state == WAIT) && frame_open && (group_last[parity] || group_end[parity]);
  assign group_start = (state == WAIT) && !frame_ending && superpixel_ready && stride_ready;

  // The frame ends only when every lane has taken its last token, and so has swapped to the frame's last
  // tile, because the engine overwrites at the next cfg_start any matrix that is still unswapped. Both the
  // credit and the swap reach their unit three cycles after the accept.
  assign lanes_clear = &credit;
  assign end_frame = frame_ending && lanes_clear;
  assign copy_config = group_start && group_first[!parity];
  assign frame_taken = copy_config;

  // READS
  assign read_request = (state == READ) && ((line != '0) || superpixel_ready);
  assign read_first = line == '0;
  assign last_read = line == (cfg_mosaic ? 3'd4 : 3'd3);

  // DEALING
  // Lane l takes superpixels 8n+l and 8n+l+4 of tile n. A short last tile leaves lanes S mod 8 to 3
  // without a superpixel when S mod 8 is 1 to 3, and those get an empty token.
  assign row_last = remaining == 10'd1;
  assign lane = position[1:0];
  assign send = (state == SEND) && credit[lane] && !ord_valid && (beats == '0);
  assign send_empty = (state == EMPTY) && credit[empty_lane] && (beats == '0);
  assign need_empties = !cfg_row_length[2] && (cfg_row_length[1:0] != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WAIT;
      parity <= 1'b1;
      frame_open <= 1'b0;
      first_group <= 1'b0;
      position <= '0;
      remaining <= '0;
      line <= '0;
      empty_lane <= '0;
    end else begin
      case (state)
        WAIT: begin
          if (end_frame) begin
            frame_open <= 1'b0;
          end else if (group_start) begin
            state <= READ;
            parity <= !parity;
            first_group <= group_first[!parity];
            position <= '0;
            remaining <= group_first[!parity] ? frame_row_length : cfg_row_length;
            if (group_first[!parity]) begin
              frame_open <= 1'b1;
            end
          end
        end

        READ: begin
          if (read_grant) begin
            if (last_read) begin
              line <= '0;
              state <= SEND;
            end else begin
              line <= line + 3'd1;
            end
          end
        end

        SEND: begin
          if (send) begin
            position <= position + 10'd1;
            remaining <= remaining - 10'd1;
            if (!row_last) begin
              state <= READ;
            end else if (need_empties) begin
              state <= EMPTY;
              empty_lane <= cfg_row_length[1:0];
            end else begin
              state <= WAIT;
            end
          end
        end

        default: begin
          if (send_empty) begin
            empty_lane <= empty_lane + 2'd1;
            if (empty_lane == 2'd3) begin
              state <= WAIT;
            end
          end
        end
      endcase
    end
  end

  // CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= '0;
      credit <= '1;
    end else begin
      taken <= sp_taken;
      for (int index = 0; index < LANES; index++) begin
        if (taken[index]) begin
          credit[index] <= 1'b1;
        end else if ((send && (lane == 2'(index))) || (send_empty && (empty_lane == 2'(index)))) begin
          credit[index] <= 1'b0;
        end
      end
    end
  end

  // TOKEN FLAGS
  // Flags and the frame's mosaic and rounding are held from the send until the token's last beat, so a
  // configuration copied for the next frame meanwhile does not reach this token.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sp_first <= 1'b0;
      sp_frame <= 1'b0;
      sp_empty <= 1'b0;
      sp_cfg_mosaic <= 1'b1;
      sp_cfg_round <= '0;
      serial_lane <= '0;
      cfg_start <= 1'b0;
      cfg_end <= 1'b0;
    end else begin
      if (send) begin
        sp_first <= !position[2];
        sp_frame <= first_group && (position[9:2] == '0);
        sp_empty <= 1'b0;
        sp_cfg_mosaic <= cfg_mosaic;
        sp_cfg_round <= cfg_round;
        serial_lane <= lane;
      end else if (send_empty) begin
        sp_first <= 1'b1;
        sp_frame <= first_group && (cfg_row_length[9:3] == '0);
        sp_empty <= 1'b1;
        sp_cfg_mosaic <= cfg_mosaic;
        sp_cfg_round <= cfg_round;
      end
      cfg_start <= copy_config;
      cfg_end <= end_frame;
    end
  end

  // BEATS
  // The serializer starts one cycle after the send, because the last line of the superpixel lands in its
  // segment on the send edge. An empty token is a single beat.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats <= '0;
      serial_start <= 1'b0;
      sp_shift <= '0;
      sp_load <= '0;
    end else begin
      serial_start <= send;
      if (send) begin
        beats <= 3'd5;
      end else if (beats != '0) begin
        beats <= beats - 3'd1;
      end

      sp_shift <= '0;
      sp_load <= '0;
      if (beats != '0) begin
        sp_shift[serial_lane] <= 1'b1;
        sp_load[serial_lane] <= beats == 3'd1;
      end else if (send_empty) begin
        sp_shift[empty_lane] <= 1'b1;
        sp_load[empty_lane] <= 1'b1;
      end
    end
  end

  // SERIALIZER
  logic                          serial_clk;
  logic [SP_BITS-SLICE_BITS-1:0] slices;

  clock_gate u_serial_gate (
    .clk       (clk),
    .enable    (beats != '0),
    .scan_en   (scan_en),
    .gated_clk (serial_clk)
  );

  always_ff @(posedge serial_clk) begin
    if (serial_start) begin
      sp_data <= superpixel[SLICE_BITS-1:0];
      slices <= superpixel[SP_BITS-1:SLICE_BITS];
    end else begin
      sp_data <= slices[SLICE_BITS-1:0];
      slices <= slices >> SLICE_BITS;
    end
  end

  // ORDER QUEUE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ord_valid <= 1'b0;
      ord_lane <= '0;
      ord_mosaic <= 1'b0;
      ord_row_last <= 1'b0;
      ord_frame_first <= 1'b0;
      ord_frame_last <= 1'b0;
    end else if (send) begin
      ord_valid <= 1'b1;
      ord_lane <= lane;
      ord_mosaic <= cfg_mosaic;
      ord_row_last <= row_last;
      ord_frame_first <= first_group && (position == '0);
      ord_frame_last <= row_last && group_last[parity];
    end else if (ord_ready) begin
      ord_valid <= 1'b0;
    end
  end

  // FRAME CONFIGURATION
  clock_gate u_config_gate (
    .clk       (clk),
    .enable    (copy_config || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      cfg_mosaic <= 1'b1;
      cfg_round <= '0;
      cfg_row_length <= '0;
      cfg_rows <= '0;
      cfg_step_x <= '0;
      cfg_step_y <= '0;
    end else begin
      cfg_mosaic <= frame_mosaic;
      cfg_round <= frame_round;
      cfg_row_length <= frame_row_length;
      cfg_rows <= frame_rows;
      cfg_step_x <= frame_step_x;
      cfg_step_y <= frame_step_y;
    end
  end

  // SUPERPIXEL ASSEMBLY
  // Read data lands one cycle after the grant. The register is cut into segments by the 5x5 and 4x4 line
  // boundaries, each gated on its own, and a 4x4 superpixel clears bits 192 and up with its line 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_line <= '0;
    end else begin
      capture_valid <= read_grant;
      capture_line <= line;
    end
  end

  localparam int SEGMENTS = 9;
  // Segment tables as packed vectors, entry 0 in the lowest field
  localparam logic [9*SEGMENTS-1:0] SEGMENT_LOW = {9'd240, 9'd192, 9'd180, 9'd144, 9'd120, 9'd96, 9'd60, 9'd48, 9'd0};
  localparam logic [9*SEGMENTS-1:0] SEGMENT_HIGH = {9'd299, 9'd239, 9'd191, 9'd179, 9'd143, 9'd119, 9'd95, 9'd59, 9'd47};
  localparam logic [3*SEGMENTS-1:0] WIDE_LINE = {3'd4, 3'd3, 3'd3, 3'd2, 3'd2, 3'd1, 3'd1, 3'd0, 3'd0};
  localparam logic [3*SEGMENTS-1:0] NARROW_LINE = {3'd0, 3'd0, 3'd3, 3'd3, 3'd2, 3'd2, 3'd1, 3'd1, 3'd0};

  for (genvar segment = 0; segment < SEGMENTS; segment++) begin : g_segment
    localparam int LOW = int'(SEGMENT_LOW[9*segment +: 9]);
    localparam int HIGH = int'(SEGMENT_HIGH[9*segment +: 9]);
    localparam int WIDE = int'(WIDE_LINE[3*segment +: 3]);
    localparam int NARROW = int'(NARROW_LINE[3*segment +: 3]);

    logic                segment_clk;
    logic                segment_load;
    logic [HIGH:LOW]     segment_q;
    logic [HIGH:LOW]     narrow_data;

    assign segment_load = capture_valid && (capture_line == (cfg_mosaic ? 3'(WIDE) : 3'(NARROW)));

    if (LOW >= 192) begin : g_clear
      assign narrow_data = '0;
    end else begin : g_narrow
      assign narrow_data = read_data[HIGH - 48 * NARROW : LOW - 48 * NARROW];
    end

    clock_gate u_segment_gate (
      .clk       (clk),
      .enable    (segment_load),
      .scan_en   (scan_en),
      .gated_clk (segment_clk)
    );

    always_ff @(posedge segment_clk) begin
      segment_q <= cfg_mosaic ? read_data[HIGH - 60 * WIDE : LOW - 60 * WIDE] : narrow_data;
    end

    assign superpixel[HIGH:LOW] = segment_q;
  end

  assign idle = (state == WAIT) && !frame_open;

endmodule
