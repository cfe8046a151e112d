// Top level of Mandolin-SUE with its own units and the five partitions.
module mandolin_top
  import mandolin_pkg::*;
(
  input  logic                  pix_clk,
  input  logic                  pix_rst_n,
  input  logic [95:0]           s_axis_tdata,
  input  logic [1:0]            s_axis_tuser,
  input  logic                  s_axis_tlast,
  input  logic                  s_axis_tvalid,
  output logic                  s_axis_tready,

  input  logic                  core_clk,
  input  logic                  core_rst_n,
  output logic [127:0]          m_axis_tdata,
  output logic [2:0]            m_axis_tuser,
  output logic                  m_axis_tlast,
  output logic                  m_axis_tvalid,
  input  logic                  m_axis_tready,

  input  logic                  scan_en,
  input  logic                  test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [TOP_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [TOP_CHAINS-1:0] scan_out
);

  localparam int ENGINE_CHAIN_BASE = LANES * LANE_CHAINS;
  localparam int CORE_CHAIN_BASE = ENGINE_CHAIN_BASE + ENGINE_CHAINS;
  localparam int PIX_CHAIN_BASE = CORE_CHAIN_BASE + TOP_CORE_CHAINS;

  // RESETS
  logic       pix_write_rst_n;
  logic       pix_accept;
  logic       read_rst_n;
  logic       decoder_rst_n;
  logic       gatherer_rst_n;
  logic       merge_rst_n;
  logic       broadcast_rst_n;
  logic       engine_rst_n;
  logic [3:0] lane_rst_n;

  reset_control u_reset (
    .pix_clk         (pix_clk),
    .core_clk        (core_clk),
    .pix_rst_n       (pix_rst_n),
    .core_rst_n      (core_rst_n),
    .test_mode       (test_mode),
    .pix_write_rst_n (pix_write_rst_n),
    .pix_accept      (pix_accept),
    .read_rst_n      (read_rst_n),
    .decoder_rst_n   (decoder_rst_n),
    .gatherer_rst_n  (gatherer_rst_n),
    .merge_rst_n     (merge_rst_n),
    .broadcast_rst_n (broadcast_rst_n),
    .engine_rst_n    (engine_rst_n),
    .lane_rst_n      (lane_rst_n)
  );

  // PIXEL INGRESS AND FIFO
  logic        fifo_ready;
  logic        fifo_write;
  logic [98:0] fifo_data;
  logic        beat_valid;
  logic [98:0] beat_data;
  logic        beat_ready;

  pixel_ingress u_ingress (
    .pix_clk       (pix_clk),
    .rst_n         (pix_write_rst_n),
    .accept        (pix_accept),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .fifo_ready    (fifo_ready),
    .fifo_write    (fifo_write),
    .fifo_data     (fifo_data)
  );

  async_fifo #(
    .WIDTH (99)
  ) u_fifo (
    .wr_clk   (pix_clk),
    .wr_rst_n (pix_write_rst_n),
    .wr_en    (fifo_write),
    .wr_data  (fifo_data),
    .wr_ready (fifo_ready),
    .rd_clk   (core_clk),
    .rd_rst_n (read_rst_n),
    .rd_valid (beat_valid),
    .rd_data  (beat_data),
    .rd_ready (beat_ready),
    .scan_en  (scan_en)
  );

  // PACKET DECODER
  logic         px_valid;
  logic         px_ready;
  logic [95:0]  px_data;
  logic         px_sof;
  logic         px_eol;
  logic         px_break;
  logic         pend_mosaic;
  logic [3:0]   pend_round;
  logic [9:0]   pend_row_length;
  logic [9:0]   pend_rows;
  logic [15:0]  pend_step_x;
  logic [15:0]  pend_step_y;
  logic         gth_idle;
  logic         ld_en;
  logic [1:0]   ld_class;
  logic [7:0]   ld_addr;
  logic [191:0] ld_data;
  logic         ld_idle;

  packet_decoder u_decoder (
    .clk             (core_clk),
    .rst_n           (decoder_rst_n),
    .parse_rst_n     (read_rst_n),
    .scan_en         (scan_en),
    .in_valid        (beat_valid),
    .in_data         (beat_data),
    .in_ready        (beat_ready),
    .px_valid        (px_valid),
    .px_ready        (px_ready),
    .px_data         (px_data),
    .px_sof          (px_sof),
    .px_eol          (px_eol),
    .px_break        (px_break),
    .pend_mosaic     (pend_mosaic),
    .pend_round      (pend_round),
    .pend_row_length (pend_row_length),
    .pend_rows       (pend_rows),
    .pend_step_x     (pend_step_x),
    .pend_step_y     (pend_step_y),
    .gth_idle        (gth_idle),
    .ld_en           (ld_en),
    .ld_class        (ld_class),
    .ld_addr         (ld_addr),
    .ld_data         (ld_data),
    .ld_idle         (ld_idle)
  );

  // SUPERPIXEL GATHERER
  logic [LANES-1:0]  sp_shift;
  logic [LANES-1:0]  sp_load;
  logic [SLICE_BITS-1:0] sp_data;
  logic              sp_first;
  logic              sp_frame;
  logic              sp_empty;
  logic              sp_cfg_mosaic;
  logic [3:0]        sp_cfg_round;
  logic [LANES-1:0]  sp_taken;
  logic              cfg_start;
  logic              cfg_end;
  logic              cfg_mosaic;
  logic [9:0]        cfg_row_length;
  logic [9:0]        cfg_rows;
  logic [15:0]       cfg_step_x;
  logic [15:0]       cfg_step_y;
  logic              ord_valid;
  logic              ord_ready;
  logic [1:0]        ord_lane;
  logic              ord_mosaic;
  logic              ord_row_last;
  logic              ord_frame_first;
  logic              ord_frame_last;

  superpixel_gatherer u_gatherer (
    .clk             (core_clk),
    .rst_n           (gatherer_rst_n),
    .scan_en         (scan_en),
    .px_valid        (px_valid),
    .px_ready        (px_ready),
    .px_data         (px_data),
    .px_sof          (px_sof),
    .px_eol          (px_eol),
    .px_break        (px_break),
    .pend_mosaic     (pend_mosaic),
    .pend_round      (pend_round),
    .pend_row_length (pend_row_length),
    .pend_rows       (pend_rows),
    .pend_step_x     (pend_step_x),
    .pend_step_y     (pend_step_y),
    .gth_idle        (gth_idle),
    .sp_shift        (sp_shift),
    .sp_load         (sp_load),
    .sp_data         (sp_data),
    .sp_first        (sp_first),
    .sp_frame        (sp_frame),
    .sp_empty        (sp_empty),
    .sp_cfg_mosaic   (sp_cfg_mosaic),
    .sp_cfg_round    (sp_cfg_round),
    .sp_taken        (sp_taken),
    .cfg_start       (cfg_start),
    .cfg_end         (cfg_end),
    .cfg_mosaic      (cfg_mosaic),
    .cfg_row_length  (cfg_row_length),
    .cfg_rows        (cfg_rows),
    .cfg_step_x      (cfg_step_x),
    .cfg_step_y      (cfg_step_y),
    .ord_valid       (ord_valid),
    .ord_ready       (ord_ready),
    .ord_lane        (ord_lane),
    .ord_mosaic      (ord_mosaic),
    .ord_row_last    (ord_row_last),
    .ord_frame_first (ord_frame_first),
    .ord_frame_last  (ord_frame_last)
  );

  // COEFFICIENT ENGINE
  logic                    engine_cw_en;
  logic [CW_ADDR_BITS-1:0] engine_cw_addr;
  logic [CW_BITS-1:0]      engine_cw_data;
  logic                    engine_cw_done;
  logic                    engine_cw_first;
  logic [LANES-1:0]        cw_swap;

  mandolin_engine u_engine (
    .core_clk       (core_clk),
    .core_rst_n     (engine_rst_n),
    .ld_en          (ld_en),
    .ld_class       (ld_class),
    .ld_addr        (ld_addr),
    .ld_data        (ld_data),
    .ld_idle        (ld_idle),
    .cfg_start      (cfg_start),
    .cfg_end        (cfg_end),
    .cfg_mosaic     (cfg_mosaic),
    .cfg_row_length (cfg_row_length),
    .cfg_rows       (cfg_rows),
    .cfg_step_x     (cfg_step_x),
    .cfg_step_y     (cfg_step_y),
    .cw_en          (engine_cw_en),
    .cw_addr        (engine_cw_addr),
    .cw_data        (engine_cw_data),
    .cw_done        (engine_cw_done),
    .cw_first       (engine_cw_first),
    .cw_swap        (cw_swap),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[ENGINE_CHAIN_BASE +: ENGINE_CHAINS]),
    .scan_out       (scan_out[ENGINE_CHAIN_BASE +: ENGINE_CHAINS])
  );

  // BROADCAST AND SWAP REGISTERS
  // The broadcast crosses from the engine to all four lanes through the top's
  // own register, so each partition keeps its 60% of the period outside.
  logic                    cw_en;
  logic [CW_ADDR_BITS-1:0] cw_addr;
  logic [CW_BITS-1:0]      cw_data;
  logic                    cw_done;
  logic                    cw_first;
  logic [LANES-1:0]        lane_cw_swap;

  always_ff @(posedge core_clk) begin
    cw_addr <= engine_cw_addr;
    cw_data <= engine_cw_data;
    if (!broadcast_rst_n) begin
      cw_en <= 1'b0;
      cw_done <= 1'b0;
      cw_first <= 1'b0;
      cw_swap <= '0;
    end else begin
      cw_en <= engine_cw_en;
      cw_done <= engine_cw_done;
      cw_first <= engine_cw_first;
      cw_swap <= lane_cw_swap;
    end
  end

  // UNMIXING LANES
  logic [63:0]      band_data;
  logic [LANES-1:0] band_valid;
  logic [LANES-1:0] band_last;
  logic [LANES-1:0] band_ready;

  mandolin_lane u_lane0 (
    .core_clk   (core_clk),
    .core_rst_n (lane_rst_n[0]),
    .sp_shift   (sp_shift[0]),
    .sp_load    (sp_load[0]),
    .sp_data    (sp_data),
    .sp_first   (sp_first),
    .sp_frame   (sp_frame),
    .sp_empty   (sp_empty),
    .sp_taken   (sp_taken[0]),
    .cfg_mosaic (sp_cfg_mosaic),
    .cfg_round  (sp_cfg_round),
    .cw_en      (cw_en),
    .cw_addr    (cw_addr),
    .cw_data    (cw_data),
    .cw_done    (cw_done),
    .cw_first   (cw_first),
    .cw_swap    (lane_cw_swap[0]),
    .band_data  (band_data[0 +: 16]),
    .band_valid (band_valid[0]),
    .band_last  (band_last[0]),
    .band_ready (band_ready[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[0*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out   (scan_out[0*LANE_CHAINS +: LANE_CHAINS])
  );

  mandolin_lane u_lane1 (
    .core_clk   (core_clk),
    .core_rst_n (lane_rst_n[1]),
    .sp_shift   (sp_shift[1]),
    .sp_load    (sp_load[1]),
    .sp_data    (sp_data),
    .sp_first   (sp_first),
    .sp_frame   (sp_frame),
    .sp_empty   (sp_empty),
    .sp_taken   (sp_taken[1]),
    .cfg_mosaic (sp_cfg_mosaic),
    .cfg_round  (sp_cfg_round),
    .cw_en      (cw_en),
    .cw_addr    (cw_addr),
    .cw_data    (cw_data),
    .cw_done    (cw_done),
    .cw_first   (cw_first),
    .cw_swap    (lane_cw_swap[1]),
    .band_data  (band_data[16 +: 16]),
    .band_valid (band_valid[1]),
    .band_last  (band_last[1]),
    .band_ready (band_ready[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[1*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out   (scan_out[1*LANE_CHAINS +: LANE_CHAINS])
  );

  mandolin_lane u_lane2 (
    .core_clk   (core_clk),
    .core_rst_n (lane_rst_n[2]),
    .sp_shift   (sp_shift[2]),
    .sp_load    (sp_load[2]),
    .sp_data    (sp_data),
    .sp_first   (sp_first),
    .sp_frame   (sp_frame),
    .sp_empty   (sp_empty),
    .sp_taken   (sp_taken[2]),
    .cfg_mosaic (sp_cfg_mosaic),
    .cfg_round  (sp_cfg_round),
    .cw_en      (cw_en),
    .cw_addr    (cw_addr),
    .cw_data    (cw_data),
    .cw_done    (cw_done),
    .cw_first   (cw_first),
    .cw_swap    (lane_cw_swap[2]),
    .band_data  (band_data[32 +: 16]),
    .band_valid (band_valid[2]),
    .band_last  (band_last[2]),
    .band_ready (band_ready[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[2*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out   (scan_out[2*LANE_CHAINS +: LANE_CHAINS])
  );

  mandolin_lane u_lane3 (
    .core_clk   (core_clk),
    .core_rst_n (lane_rst_n[3]),
    .sp_shift   (sp_shift[3]),
    .sp_load    (sp_load[3]),
    .sp_data    (sp_data),
    .sp_first   (sp_first),
    .sp_frame   (sp_frame),
    .sp_empty   (sp_empty),
    .sp_taken   (sp_taken[3]),
    .cfg_mosaic (sp_cfg_mosaic),
    .cfg_round  (sp_cfg_round),
    .cw_en      (cw_en),
    .cw_addr    (cw_addr),
    .cw_data    (cw_data),
    .cw_done    (cw_done),
    .cw_first   (cw_first),
    .cw_swap    (lane_cw_swap[3]),
    .band_data  (band_data[48 +: 16]),
    .band_valid (band_valid[3]),
    .band_last  (band_last[3]),
    .band_ready (band_ready[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out   (scan_out[3*LANE_CHAINS +: LANE_CHAINS])
  );

  // OUTPUT MERGE
  output_merge u_merge (
    .clk             (core_clk),
    .rst_n           (merge_rst_n),
    .scan_en         (scan_en),
    .band_data       (band_data),
    .band_valid      (band_valid),
    .band_last       (band_last),
    .band_ready      (band_ready),
    .ord_valid       (ord_valid),
    .ord_ready       (ord_ready),
    .ord_lane        (ord_lane),
    .ord_mosaic      (ord_mosaic),
    .ord_row_last    (ord_row_last),
    .ord_frame_first (ord_frame_first),
    .ord_frame_last  (ord_frame_last),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tuser    (m_axis_tuser),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready)
  );

  // SCAN
  // The top's own chains are stitched by the flow after synthesis
  assign scan_out[CORE_CHAIN_BASE +: TOP_CORE_CHAINS] = '0;
  assign scan_out[PIX_CHAIN_BASE +: TOP_PIX_CHAINS] = '0;

endmodule
