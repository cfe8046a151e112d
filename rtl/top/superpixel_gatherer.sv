// In-place line buffer and dispatcher between the packet decoder and the lanes.
module superpixel_gatherer
  import mandolin_pkg::BEAT_BITS, mandolin_pkg::LANES, mandolin_pkg::SLICE_BITS;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // PACKET DECODER
  input  logic                 px_valid,
  output logic                 px_ready,
  input  logic [BEAT_BITS-1:0] px_data,
  input  logic                 px_sof,
  input  logic                 px_eol,
  input  logic                 px_break,
  input  logic                 pend_mosaic,
  input  logic [3:0]           pend_round,
  input  logic [9:0]           pend_row_length,
  input  logic [9:0]           pend_rows,
  input  logic [15:0]          pend_step_x,
  input  logic [15:0]          pend_step_y,
  output logic                 gth_idle,

  // LANES
  output logic [LANES-1:0]     sp_shift,
  output logic [LANES-1:0]     sp_load,
  output logic [SLICE_BITS-1:0] sp_data,
  output logic                 sp_first,
  output logic                 sp_frame,
  output logic                 sp_empty,
  output logic                 sp_cfg_mosaic,
  output logic [3:0]           sp_cfg_round,
  input  logic [LANES-1:0]     sp_taken,

  // ENGINE
  output logic                 cfg_start,
  output logic                 cfg_end,
  output logic                 cfg_mosaic,
  output logic [9:0]           cfg_row_length,
  output logic [9:0]           cfg_rows,
  output logic [15:0]          cfg_step_x,
  output logic [15:0]          cfg_step_y,

  // OUTPUT MERGE
  output logic                 ord_valid,
  input  logic                 ord_ready,
  output logic [1:0]           ord_lane,
  output logic                 ord_mosaic,
  output logic                 ord_row_last,
  output logic                 ord_frame_first,
  output logic                 ord_frame_last
);

  // SLICER
  logic        frame_mosaic;
  logic [3:0]  frame_round;
  logic [9:0]  frame_row_length;
  logic [9:0]  frame_rows;
  logic [15:0] frame_step_x;
  logic [15:0] frame_step_y;
  logic        frame_taken;
  logic [11:0] group_slices;
  logic [10:0] last_slot;
  logic [11:0] restart_minus;
  logic        restart;
  logic        setup_busy;
  logic        drained;
  logic        slice_valid;
  logic [59:0] slice_data;
  logic        slice_last_line;
  logic        slice_group_first;
  logic        slice_group_last;
  logic        slice_frame_first;
  logic        slice_frame_last;
  logic        frame_cut;
  logic        slicer_idle;

  // ADDRESSING
  logic [10:0] write_slot;
  logic [10:0] read_slot;
  logic [10:0] stride_next;
  logic [11:0] stride_next_minus;
  logic        stride_write_ready;
  logic        stride_read_ready;
  logic        write_take;
  logic        write_load;
  logic [10:0] write_stride;
  logic [11:0] write_stride_minus;

  // LINE BUFFER
  logic        write_request;
  logic        write_grant;
  logic        read_request;
  logic        read_first;
  logic        read_grant;
  logic [59:0] read_data;
  logic [11:0] free_slots;                 // write index may run this far ahead of the read index
  logic        free_nonzero;
  logic [9:0]  superpixels_ready;          // superpixels with all slices written, not yet read
  logic        superpixels_nonzero;
  logic        write_release;
  logic        write_claim;
  logic        superpixel_written;
  logic        superpixel_started;
  logic        write_parity;
  logic [1:0]  group_first;
  logic [1:0]  group_last;
  logic [1:0]  group_end;
  logic        group_start;
  logic        dispatch_idle;

  gatherer_slicer u_slicer (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .px_valid          (px_valid),
    .px_ready          (px_ready),
    .px_data           (px_data),
    .px_sof            (px_sof),
    .px_eol            (px_eol),
    .px_break          (px_break),
    .pend_mosaic       (pend_mosaic),
    .pend_round        (pend_round),
    .pend_row_length   (pend_row_length),
    .pend_rows         (pend_rows),
    .pend_step_x       (pend_step_x),
    .pend_step_y       (pend_step_y),
    .frame_mosaic      (frame_mosaic),
    .frame_round       (frame_round),
    .frame_row_length  (frame_row_length),
    .frame_rows        (frame_rows),
    .frame_step_x      (frame_step_x),
    .frame_step_y      (frame_step_y),
    .frame_taken       (frame_taken),
    .group_slices      (group_slices),
    .last_slot         (last_slot),
    .restart_minus     (restart_minus),
    .restart           (restart),
    .setup_busy        (setup_busy),
    .drained           (drained),
    .slice_valid       (slice_valid),
    .slice_data        (slice_data),
    .slice_last_line   (slice_last_line),
    .slice_group_first (slice_group_first),
    .slice_group_last  (slice_group_last),
    .slice_frame_first (slice_frame_first),
    .slice_frame_last  (slice_frame_last),
    .slice_taken       (write_grant),
    .frame_cut         (frame_cut),
    .idle              (slicer_idle)
  );

  // WRITE ADDRESSES
  // The last slice of a group also takes the next group's stride, so it waits until that stride is computed.
  assign write_request = slice_valid && free_nonzero && !setup_busy && (!slice_group_last || stride_write_ready);
  assign write_take = write_grant && slice_group_last;
  assign write_load = restart || write_take;
  assign write_stride = restart ? 11'd1 : stride_next;
  assign write_stride_minus = restart ? restart_minus : stride_next_minus;

  gatherer_stream u_write_stream (
    .clk             (clk),
    .rst_n           (rst_n),
    .restart         (restart),
    .last_slot       (last_slot),
    .advance         (write_grant),
    .load_stride     (write_load),
    .stride_in       (write_stride),
    .stride_minus_in (write_stride_minus),
    .slot            (write_slot)
  );

  // READ ADDRESSES
  gatherer_stream u_read_stream (
    .clk             (clk),
    .rst_n           (rst_n),
    .restart         (restart),
    .last_slot       (last_slot),
    .advance         (read_grant),
    .load_stride     (group_start),
    .stride_in       (stride_next),
    .stride_minus_in (stride_next_minus),
    .slot            (read_slot)
  );

  gatherer_stride u_stride (
    .clk               (clk),
    .rst_n             (rst_n),
    .restart           (restart),
    .restart_minus     (restart_minus),
    .last_slot         (last_slot),
    .row_length        (frame_row_length),
    .write_take        (write_take),
    .read_take         (group_start),
    .stride_next       (stride_next),
    .stride_next_minus (stride_next_minus),
    .write_ready       (stride_write_ready),
    .read_ready        (stride_read_ready)
  );

  gatherer_memory u_memory (
    .clk           (clk),
    .write_request (write_request),
    .write_slot    (write_slot),
    .write_data    (slice_data),
    .read_request  (read_request),
    .read_slot     (read_slot),
    .write_grant   (write_grant),
    .read_grant    (read_grant),
    .read_data     (read_data)
  );

  // ORDERING BETWEEN THE STREAMS
  // A write of group k+1 reuses the slot of the read at the same index of group k, so writes may lead
  // reads by at most N slices. A superpixel becomes readable when its slice of the group's last line is written.
  assign write_release = read_grant && !write_grant;
  assign write_claim = write_grant && !read_grant;
  assign superpixel_written = write_grant && slice_last_line;
  assign superpixel_started = read_grant && read_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_slots <= '0;
      free_nonzero <= 1'b0;
    end else if (restart) begin
      free_slots <= group_slices;
      free_nonzero <= 1'b1;
    end else if (write_release) begin
      free_slots <= free_slots + 12'd1;
      free_nonzero <= 1'b1;
    end else if (write_claim) begin
      free_slots <= free_slots - 12'd1;
      free_nonzero <= free_slots != 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      superpixels_ready <= '0;
      superpixels_nonzero <= 1'b0;
    end else if (superpixel_written && !superpixel_started) begin
      superpixels_ready <= superpixels_ready + 10'd1;
      superpixels_nonzero <= 1'b1;
    end else if (superpixel_started && !superpixel_written) begin
      superpixels_ready <= superpixels_ready - 10'd1;
      superpixels_nonzero <= superpixels_ready != 10'd1;
    end
  end

  assign drained = free_slots == group_slices;

  // GROUP FLAGS
  // Kept per group parity, because the write side can be one group ahead of the dispatcher.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_parity <= 1'b0;
      group_first <= '0;
      group_last <= '0;
      group_end <= '0;
    end else begin
      if (write_grant && slice_group_first) begin
        group_first[write_parity] <= slice_frame_first;
        group_last[write_parity] <= 1'b0;
        group_end[write_parity] <= 1'b0;
      end
      if (write_grant && slice_group_last) begin
        group_last[write_parity] <= slice_frame_last;
        write_parity <= !write_parity;
      end
      if (frame_cut) begin
        group_end[!write_parity] <= 1'b1;
      end
    end
  end

  dispatch u_dispatch (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .superpixel_ready (superpixels_nonzero),
    .stride_ready     (stride_read_ready),
    .group_start      (group_start),
    .group_first      (group_first),
    .group_last       (group_last),
    .group_end        (group_end),
    .read_request     (read_request),
    .read_first       (read_first),
    .read_grant       (read_grant),
    .read_data        (read_data),
    .frame_mosaic     (frame_mosaic),
    .frame_round      (frame_round),
    .frame_row_length (frame_row_length),
    .frame_rows       (frame_rows),
    .frame_step_x     (frame_step_x),
    .frame_step_y     (frame_step_y),
    .frame_taken      (frame_taken),
    .sp_shift         (sp_shift),
    .sp_load          (sp_load),
    .sp_data          (sp_data),
    .sp_first         (sp_first),
    .sp_frame         (sp_frame),
    .sp_empty         (sp_empty),
    .sp_cfg_mosaic    (sp_cfg_mosaic),
    .sp_cfg_round     (sp_cfg_round),
    .sp_taken         (sp_taken),
    .cfg_start        (cfg_start),
    .cfg_end          (cfg_end),
    .cfg_mosaic       (cfg_mosaic),
    .cfg_row_length   (cfg_row_length),
    .cfg_rows         (cfg_rows),
    .cfg_step_x       (cfg_step_x),
    .cfg_step_y       (cfg_step_y),
    .ord_valid        (ord_valid),
    .ord_ready        (ord_ready),
    .ord_lane         (ord_lane),
    .ord_mosaic       (ord_mosaic),
    .ord_row_last     (ord_row_last),
    .ord_frame_first  (ord_frame_first),
    .ord_frame_last   (ord_frame_last),
    .idle             (dispatch_idle)
  );

  // IDLE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gth_idle <= 1'b0;
    end else begin
      gth_idle <= slicer_idle && drained && !superpixels_nonzero && dispatch_idle;
    end
  end

endmodule
