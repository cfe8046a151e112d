// Collects the lanes' bands and sends whole 128-bit beats in dealing order.
module output_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [63:0]  band_data,
  input  logic [3:0]   band_valid,
  input  logic [3:0]   band_last,
  output logic [3:0]   band_ready,

  input  logic         ord_valid,
  output logic         ord_ready,
  input  logic [1:0]   ord_lane,
  input  logic         ord_mosaic,
  input  logic         ord_row_last,
  input  logic         ord_frame_first,
  input  logic         ord_frame_last,

  output logic [127:0] m_axis_tdata,
  output logic [2:0]   m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready
);

  import mandolin_pkg::*;

  localparam int ORDER_DEPTH = 16;

  // LANE ASSEMBLERS
  logic [LANES-1:0] beat_valid;
  logic [127:0]     beat_data [LANES];
  logic [LANES-1:0] beat_pop;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    merge_lane u_lane (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .band_data  (band_data[16*l +: 16]),
      .band_valid (band_valid[l]),
      .band_last  (band_last[l]),
      .band_ready (band_ready[l]),
      .beat_valid (beat_valid[l]),
      .beat_data  (beat_data[l]),
      .beat_pop   (beat_pop[l])
    );
  end

  // ORDER QUEUE
  logic [5:0] order_entry [ORDER_DEPTH];
  logic [4:0] order_write;
  logic [4:0] order_read;
  logic [4:0] order_stored;
  logic       order_push;
  logic       head_load;
  logic       head_valid;
  logic [1:0] head_lane;
  logic       head_mosaic;
  logic       head_row_last;
  logic       head_frame_first;
  logic       head_frame_last;
  logic       superpixel_done;

  assign order_push = ord_valid && ord_ready;
  assign order_stored = order_write - order_read;
  assign head_load = order_stored != '0 && (!head_valid || superpixel_done);

  always_ff @(posedge clk) begin
    if (order_push) begin
      order_entry[order_write[3:0]] <= {ord_frame_last, ord_frame_first, ord_row_last, ord_mosaic, ord_lane};
    end
    if (head_load) begin
      {head_frame_last, head_frame_first, head_row_last, head_mosaic, head_lane} <= order_entry[order_read[3:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_write <= '0;
      order_read <= '0;
      head_valid <= 1'b0;
      ord_ready <= 1'b0;
    end else begin
      order_write <= order_write + 5'(order_push);
      order_read <= order_read + 5'(head_load);
      head_valid <= head_load || (head_valid && !superpixel_done);
      ord_ready <= order_stored + 5'(order_push) < 5'(ORDER_DEPTH);
    end
  end

  // BEAT SELECTION
  logic [1:0]   beat_index;
  logic         last_beat;
  logic         push;
  logic [127:0] selected_data;
  logic [127:0] push_data;
  logic [2:0]   push_flags;
  logic         skid_valid;
  logic [127:0] skid_data;
  logic [2:0]   skid_flags;
  logic         take;
  logic         out_load;
  logic         skid_load;
  logic         out_clk;
  logic         skid_clk;

  assign last_beat = head_mosaic ? beat_index == 2'd3 : beat_index == 2'd1;
  assign push = head_valid && beat_valid[head_lane] && !skid_valid;
  assign superpixel_done = push && last_beat;
  assign selected_data = beat_data[head_lane];

  for (genvar l = 0; l < LANES; l++) begin : g_pop
    assign beat_pop[l] = push && head_lane == 2'(l);
  end

  // The fourth beat of a 5x5 superpixel holds band 24 alone, and its other
  // slots still hold older bands.
  assign push_data[15:0] = selected_data[15:0];
  assign push_data[127:16] = head_mosaic && beat_index == 2'd3 ? '0 : selected_data[127:16];
  assign push_flags = {head_row_last && last_beat,
                       head_frame_last && last_beat,
                       head_frame_first && beat_index == 2'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_index <= '0;
    end else if (push) begin
      beat_index <= last_beat ? 2'd0 : beat_index + 2'd1;
    end
  end

  // OUTPUT SKID BUFFER

  assign take = m_axis_tvalid && m_axis_tready;
  assign out_load = skid_valid ? take : push && (!m_axis_tvalid || take);
  assign skid_load = !skid_valid && push && m_axis_tvalid && !take;

  clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_load),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= push_data;
  end

  always_ff @(posedge out_clk) begin
    m_axis_tdata <= skid_valid ? skid_data : push_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      skid_valid <= 1'b0;
      skid_flags <= '0;
      {m_axis_tlast, m_axis_tuser[1:0]} <= '0;
    end else begin
      m_axis_tvalid <= skid_valid || push || (m_axis_tvalid && !take);
      skid_valid <= skid_load || (skid_valid && !take);
      if (skid_load) begin
        skid_flags <= push_flags;
      end
      if (out_load) begin
        {m_axis_tlast, m_axis_tuser[1:0]} <= skid_valid ? skid_flags : push_flags;
      end
    end
  end

  // Reserved sideband bit
  assign m_axis_tuser[2] = 1'b0;

endmodule
