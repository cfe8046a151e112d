// Cuts pixel beats into superpixel-row slices and keeps the line, group and frame counts.
module gatherer_slicer
  import mandolin_pkg::PIXEL_BITS, mandolin_pkg::BEAT_BITS;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // BEATS
  input  logic                  px_valid,
  output logic                  px_ready,
  input  logic [BEAT_BITS-1:0]  px_data,
  input  logic                  px_sof,
  input  logic                  px_eol,
  input  logic                  px_break,

  // PENDING CONFIGURATION
  input  logic                  pend_mosaic,
  input  logic [3:0]            pend_round,
  input  logic [9:0]            pend_row_length,
  input  logic [9:0]            pend_rows,
  input  logic [15:0]           pend_step_x,
  input  logic [15:0]           pend_step_y,

  // CONFIGURATION OF THE FRAME BEING WRITTEN
  output logic                  frame_mosaic,
  output logic [3:0]            frame_round,
  output logic [9:0]            frame_row_length,
  output logic [9:0]            frame_rows,
  output logic [15:0]           frame_step_x,
  output logic [15:0]           frame_step_y,
  input  logic                  frame_taken,

  // GEOMETRY
  output logic [11:0]           group_slices,      // N
  output logic [10:0]           last_slot,         // N-1
  output logic [11:0]           restart_minus,     // 1 - (N-1)
  output logic                  restart,
  output logic                  setup_busy,
  input  logic                  drained,

  // SLICES
  output logic                  slice_valid,
  output logic [59:0]           slice_data,
  output logic                  slice_last_line,
  output logic                  slice_group_first,
  output logic                  slice_group_last,
  output logic                  slice_frame_first,
  output logic                  slice_frame_last,
  input  logic                  slice_taken,
  output logic                  frame_cut,
  output logic                  idle
);

  localparam int BUFFER_PIXELS = 12;
  localparam int BUFFER_BITS = BUFFER_PIXELS * PIXEL_BITS;

  // INPUT REGISTER
  logic                 in_valid;
  logic                 in_sof;
  logic                 in_eol;
  logic                 in_break;
  logic [BEAT_BITS-1:0] in_data;
  logic                 accept;
  logic                 consume;
  logic                 in_valid_next;
  logic                 in_clk;

  // PIXEL BUFFER
  logic [BUFFER_BITS-1:0] pixels;
  logic [BUFFER_BITS-1:0] pixels_shifted;
  logic [BUFFER_BITS-1:0] beat_placed;
  logic [3:0]             count;
  logic [3:0]             count_next;
  logic [4:0]             place;                 // count decoded, 0 to 4
  logic                   slice_full;            // count >= R
  logic                   buffer_clk;
  logic                   slice_clk;

  // LINE, GROUP AND FRAME STATE
  logic        eol_seen;
  logic        line_open;
  logic        closing;
  logic [9:0]  slices_left;
  logic        slices_done;                // slices_left == 0
  logic        slices_one;                 // slices_left == 1
  logic [11:0] pixels_wanted;
  logic [2:0]  group_line;
  logic [9:0]  groups_left;
  logic        frame_active;
  logic        frame_first;
  logic        frame_busy;                 // configuration not yet copied by the dispatcher
  logic [1:0]  setup_step;
  logic        frame_clk;

  // DECISIONS
  logic [2:0]  slice_pixels;
  logic        last_line;
  logic        hold_last;
  logic        emit;
  logic        pixel_beat;
  logic        token;
  logic        group_open;
  logic        group_complete;             // tlast of the group's last line seen
  logic        boundary;
  logic        enter_line;
  logic        load;
  logic        discard;
  logic        drop;
  logic        drop_break;
  logic        line_done;
  logic        start_frame;
  logic        same_geometry;

  assign slice_pixels = frame_mosaic ? 3'd5 : 3'd4;
  assign last_line = group_line == (frame_mosaic ? 3'd4 : 3'd3);

  // INPUT REGISTER
  assign accept = px_valid && px_ready;
  assign in_valid_next = accept || (in_valid && !consume);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_sof <= 1'b0;
      in_eol <= 1'b0;
      in_break <= 1'b0;
      px_ready <= 1'b0;
    end else begin
      in_valid <= in_valid_next;
      px_ready <= !in_valid_next;
      if (accept) begin
        in_sof <= px_sof;
        in_eol <= px_eol;
        in_break <= px_break;
      end else if (start_frame) begin
        in_sof <= 1'b0;
      end
    end
  end

  clock_gate u_in_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data <= px_data;
  end

  assign token = in_valid && (in_sof || in_break);
  assign pixel_beat = in_valid && !in_sof && !in_break;

  // FRAME CONTROL
  // A start of frame or break inside a group first closes the group with zero lines. The frame then ends
  // with that group, or, at a group boundary, after the group before, which the dispatcher learns from frame_cut.
  // A token that finds the last line past its tlast waits for that line's slices instead of closing the
  // group, because the group is complete and the cut falls at its boundary.
  assign group_open = (group_line != '0) || line_open;
  assign group_complete = last_line && eol_seen;
  assign boundary = !group_open && !slice_valid && !setup_busy;

  assign same_geometry = (pend_mosaic == frame_mosaic) && (pend_row_length == frame_row_length);

  // The pending configuration is taken when the start of frame is handled rather than when it is accepted.
  // The decoder changes it only after a later break token, which cannot enter while this beat waits here.
  assign frame_cut = token && boundary && frame_active;
  assign drop_break = in_break && in_valid && boundary && !frame_active;
  assign start_frame = in_sof && in_valid && boundary && !frame_active && !frame_busy && (same_geometry || drained);

  // LINE CONTROL
  // The last slice of a group waits for its line's end, so that a cut arriving before tlast can still mark it.
  assign hold_last = last_line && slices_one && !eol_seen && !closing;
  assign emit = !slices_done && (slice_full || eol_seen || closing) && !hold_last && (!slice_valid || slice_taken);
  assign enter_line = pixel_beat && frame_active && !eol_seen && !closing && !setup_busy;
  assign load = enter_line && (pixels_wanted != '0) && !slice_full;
  assign discard = enter_line && (pixels_wanted == '0);
  assign drop = pixel_beat && !frame_active;
  assign line_done = slices_done && (eol_seen || closing);
  assign consume = load || discard || drop || drop_break;

  always_comb begin
    count_next = count;
    if (load) begin
      count_next = count + 4'd8;
    end
    if (emit) begin
      count_next = (count > 4'(slice_pixels)) ? count - 4'(slice_pixels) : '0;
    end
    if (line_done) begin
      count_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      place <= 5'b00001;
      slice_full <= 1'b0;
    end else begin
      count <= count_next;
      slice_full <= count_next >= 4'(slice_pixels);
      for (int position = 0; position < 5; position++) begin
        place[position] <= count_next == 4'(position);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eol_seen <= 1'b0;
      line_open <= 1'b0;
      closing <= 1'b0;
      slices_left <= '0;
      slices_done <= 1'b1;
      slices_one <= 1'b0;
      pixels_wanted <= '0;
      group_line <= '0;
      groups_left <= '0;
      frame_active <= 1'b0;
      frame_first <= 1'b0;
      frame_busy <= 1'b0;
    end else begin
      if (token && group_open && !group_complete) begin
        closing <= 1'b1;
      end

      if (frame_cut) begin
        frame_active <= 1'b0;
      end

      if (start_frame) begin
        frame_active <= 1'b1;
        frame_first <= 1'b1;
        frame_busy <= 1'b1;
        groups_left <= pend_rows;
      end else if (frame_taken) begin
        frame_busy <= 1'b0;
      end

      if (setup_step == 2'd3) begin
        slices_left <= frame_row_length;
        slices_done <= 1'b0;
        slices_one <= frame_row_length == 10'd1;
        pixels_wanted <= group_slices;
      end

      if (load) begin
        eol_seen <= in_eol;
        line_open <= 1'b1;
        pixels_wanted <= (pixels_wanted > 12'd8) ? pixels_wanted - 12'd8 : '0;
      end

      if (discard) begin
        eol_seen <= in_eol;
      end

      if (emit) begin
        slices_left <= slices_left - 10'd1;
        slices_done <= slices_one;
        slices_one <= slices_left == 10'd2;
      end

      if (line_done) begin
        eol_seen <= 1'b0;
        line_open <= 1'b0;
        slices_left <= frame_row_length;
        slices_done <= 1'b0;
        slices_one <= frame_row_length == 10'd1;
        pixels_wanted <= group_slices;
        if (last_line) begin
          group_line <= '0;
          frame_first <= 1'b0;
          groups_left <= groups_left - 10'd1;
          closing <= 1'b0;
          if ((groups_left == 10'd1) || closing) begin
            frame_active <= 1'b0;
          end
        end else begin
          group_line <= group_line + 3'd1;
        end
      end
    end
  end

  // PIXEL BUFFER
  // Pixels above count are always zero, so a short line pads itself and a beat is placed by OR.
  assign pixels_shifted = frame_mosaic ? (pixels >> (5 * PIXEL_BITS)) : (pixels >> (4 * PIXEL_BITS));

  always_comb begin
    beat_placed = '0;
    for (int position = 0; position < 5; position++) begin
      if (place[position]) begin
        beat_placed = beat_placed | ({48'b0, in_data} << (position * PIXEL_BITS));
      end
    end
  end

  clock_gate u_buffer_gate (
    .clk       (clk),
    .enable    (load || emit || line_done || (setup_step == 2'd3)),
    .scan_en   (scan_en),
    .gated_clk (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    if (line_done || (setup_step == 2'd3)) begin
      pixels <= '0;
    end else if (load) begin
      pixels <= pixels | beat_placed;
    end else begin
      pixels <= pixels_shifted;
    end
  end

  // SLICE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_valid <= 1'b0;
    end else if (emit) begin
      slice_valid <= 1'b1;
    end else if (slice_taken) begin
      slice_valid <= 1'b0;
    end
  end

  clock_gate u_slice_gate (
    .clk       (clk),
    .enable    (emit),
    .scan_en   (scan_en),
    .gated_clk (slice_clk)
  );

  always_ff @(posedge slice_clk) begin
    slice_data <= {frame_mosaic ? pixels[59:48] : 12'b0, pixels[47:0]};
    slice_last_line <= last_line;
    slice_group_first <= (group_line == '0) && (slices_left == frame_row_length);
    slice_group_last <= last_line && slices_one;
    slice_frame_first <= frame_first;
    slice_frame_last <= (groups_left == 10'd1) || closing;
  end

  // GEOMETRY SETUP
  // After the line buffer drains, a new frame restarts at stride 1 in three steps: N, then N-1, then the restart strobe.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      setup_step <= '0;
      setup_busy <= 1'b0;
      group_slices <= '0;
      last_slot <= '0;
      restart_minus <= '0;
    end else begin
      case (setup_step)
        2'd0: begin
          if (start_frame && drained) begin
            setup_step <= 2'd1;
            setup_busy <= 1'b1;
          end
        end

        2'd1: begin
          setup_step <= 2'd2;
          group_slices <= {frame_row_length, 2'b0} + (frame_mosaic ? {2'b0, frame_row_length} : 12'd0);
        end

        2'd2: begin
          setup_step <= 2'd3;
          last_slot <= 11'(group_slices - 12'd1);
          restart_minus <= 12'd2 - group_slices;
        end

        default: begin
          setup_step <= '0;
          setup_busy <= 1'b0;
        end
      endcase
    end
  end

  assign restart = setup_step == 2'd3;

  // FRAME CONFIGURATION
  clock_gate u_frame_gate (
    .clk       (clk),
    .enable    (start_frame || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    if (!rst_n) begin
      frame_mosaic <= 1'b1;
      frame_round <= '0;
      frame_row_length <= '0;
      frame_rows <= '0;
      frame_step_x <= '0;
      frame_step_y <= '0;
    end else begin
      frame_mosaic <= pend_mosaic;
      frame_round <= pend_round;
      frame_row_length <= pend_row_length;
      frame_rows <= pend_rows;
      frame_step_x <= pend_step_x;
      frame_step_y <= pend_step_y;
    end
  end

  assign idle = !in_valid && !group_open && !slice_valid && !setup_busy;

endmodule
