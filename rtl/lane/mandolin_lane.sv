// Unmixing lane: multiplies each superpixel by its tile's matrix and returns the rounded bands in order.
module mandolin_lane
  import mandolin_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    sp_shift,
  input  logic                    sp_load,
  input  logic [SLICE_BITS-1:0]   sp_data,
  input  logic                    sp_first,
  input  logic                    sp_frame,
  input  logic                    sp_empty,
  output logic                    sp_taken,
  input  logic                    cfg_mosaic,
  input  logic [3:0]              cfg_round,
  input  logic                    cw_en,
  input  logic [CW_ADDR_BITS-1:0] cw_addr,
  input  logic [CW_BITS-1:0]      cw_data,
  input  logic                    cw_done,
  input  logic                    cw_first,
  output logic                    cw_swap,
  output logic [BAND_BITS-1:0]    band_data,
  output logic                    band_valid,
  output logic                    band_last,
  input  logic                    band_ready,
  input  logic                    scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                    test_mode,
  input  logic [LANE_CHAINS-1:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [LANE_CHAINS-1:0]  scan_out
);

  localparam int WORD_BITS = CW_ADDR_BITS - 1;
  localparam int HALF_BITS = CW_BITS / 2;
  localparam int MACRO_BITS = 64;
  localparam int PIXELS_5X5 = 25;
  localparam int PIXELS_4X4 = 16;
  localparam int PHASES_5X5 = 5;
  localparam int PHASES_4X4 = 8;
  localparam int RESERVE_BITS = $clog2(BAND_BUFFER) + 1;
  localparam logic [3:0] DEFAULT_ROUND = 4'd10;

  // Products are summed in six groups. No band boundary falls inside a group for either mosaic.
  localparam int GROUPS = 6;
  localparam logic [4*GROUPS-1:0] GROUP_FIRSTS = {4'd8, 4'd6, 4'd5, 4'd4, 4'd2, 4'd0};
  localparam logic [4*GROUPS-1:0] GROUP_SIZES = {4'd2, 4'd2, 4'd1, 4'd1, 4'd2, 4'd2};

  function automatic int group_first(int group);
    return int'(GROUP_FIRSTS[4*group +: 4]);
  endfunction

  function automatic int group_size(int group);
    return int'(GROUP_SIZES[4*group +: 4]);
  endfunction

  // WORD PHASES
  function automatic int phase_offset(int pixels, int phase);
    return (NUM_MACS * phase) % pixels;
  endfunction

  function automatic int pixel_index(int pixels, int phase, int mac);
    return (phase_offset(pixels, phase) + mac) % pixels;
  endfunction

  // Position of the first product of a new band in a word of this phase, NUM_MACS if there is none.
  function automatic int split_position(int pixels, int phase);
    int position;
    position = (pixels - phase_offset(pixels, phase)) % pixels;
    return (position < NUM_MACS) ? position : NUM_MACS;
  endfunction

  function automatic logic group_closes(int pixels, int phase, int first, int size);
    return first + size <= split_position(pixels, phase);
  endfunction

  function automatic logic group_straddles(int pixels, int phase, int first, int size);
    int position;
    position = split_position(pixels, phase);
    return (first < position) && (position < first + size);
  endfunction

  // ELABORATION CHECKS
  if (NUM_MACS * COEF_BITS > 2 * MACRO_BITS) begin : g_width_check
    $error("NUM_MACS coefficients do not fit the 128 bits that the two matrix macros read per cycle");
  end

  if (group_first(GROUPS - 1) + group_size(GROUPS - 1) != NUM_MACS) begin : g_group_check
    $error("the product groups do not cover NUM_MACS multipliers");
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_split_check
    for (genvar phase = 0; phase < PHASES_4X4; phase++) begin : g_phase
      localparam int FIRST = group_first(group);
      localparam int SIZE = group_size(group);

      if (group_straddles(PIXELS_4X4, phase, FIRST, SIZE) || group_straddles(PIXELS_5X5, phase % PHASES_5X5, FIRST, SIZE)) begin : g_fail
        $error("a band boundary falls inside a product group");
      end
    end
  end

  // PORT REGISTERS
  logic load_seen;
  logic write_enable;
  logic [CW_ADDR_BITS-1:0] write_address;
  logic [CW_BITS-1:0] write_data;
  logic done_seen;
  logic done_first;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      load_seen <= 1'b0;
      write_enable <= 1'b0;
      done_seen <= 1'b0;
    end else begin
      load_seen <= sp_load;
      write_enable <= cw_en;
      done_seen <= cw_done;
    end
  end

  always_ff @(posedge core_clk) begin
    write_address <= cw_addr;
    write_data <= cw_data;
    done_first <= cw_first;
  end

  // INPUT SLOT
  logic slot_clk;
  logic [SP_BITS-1:0] slot_pixels;
  logic slot_first;
  logic slot_frame;
  logic slot_empty;
  logic slot_mosaic;
  logic [3:0] slot_round;
  logic slot_full;
  logic slot_present;

  clock_gate u_slot_gate (
    .clk       (core_clk),
    .enable    (sp_shift),
    .scan_en   (scan_en),
    .gated_clk (slot_clk)
  );

  // Flags and configuration are sampled on every beat. The last beat, which carries sp_load, sets them.
  always_ff @(posedge slot_clk) begin
    slot_pixels <= {sp_data, slot_pixels[SP_BITS-1:SLICE_BITS]};
    slot_first <= sp_first;
    slot_frame <= sp_frame;
    slot_empty <= sp_empty;
    slot_mosaic <= cfg_mosaic;
    slot_round <= cfg_round;
  end

  assign slot_present = slot_full || load_seen;

  // ACCEPT
  logic busy;
  logic mosaic;
  logic ready;
  logic ready_first;
  logic [RESERVE_BITS-1:0] reserved;
  logic matrix_ready;
  logic next_mosaic;
  logic room;
  logic accept;
  logic start;
  logic swap;

  assign matrix_ready = !slot_first || (ready && (!slot_frame || ready_first));
  assign next_mosaic = slot_frame ? slot_mosaic : mosaic;
  assign room = next_mosaic ? (reserved <= RESERVE_BITS'(BAND_BUFFER - PIXELS_5X5)) : (reserved <= RESERVE_BITS'(BAND_BUFFER - PIXELS_4X4));
  assign accept = slot_present && !busy && matrix_ready && (slot_empty || room);
  assign start = accept && !slot_empty;
  assign swap = accept && slot_first;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      slot_full <= 1'b0;
      sp_taken <= 1'b0;
      cw_swap <= 1'b0;
    end else begin
      slot_full <= slot_present && !accept;
      sp_taken <= accept;
      cw_swap <= swap;
    end
  end

  // CONFIGURATION
  logic [3:0] round_position;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      mosaic <= 1'b1;
      round_position <= DEFAULT_ROUND;
    end else if (accept && slot_frame) begin
      mosaic <= slot_mosaic;
      round_position <= slot_round;
    end
  end

  // TILE HANDOVER
  // The lane reads half 1 after reset, so the first matrix that the engine completes is in half 0.
  logic read_half;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_half <= 1'b1;
      ready <= 1'b0;
      ready_first <= 1'b0;
    end else begin
      if (swap) begin
        read_half <= !read_half;
      end
      if (done_seen) begin
        ready <= 1'b1;
        ready_first <= done_first;
      end else if (swap) begin
        ready <= 1'b0;
        ready_first <= 1'b0;
      end
    end
  end

  // BAND RESERVATION
  // A superpixel starts only when the band buffer has room for all its bands, so the pipeline never stalls.
  logic [RESERVE_BITS-1:0] reserve_add;

  assign reserve_add = next_mosaic ? RESERVE_BITS'(PIXELS_5X5) : RESERVE_BITS'(PIXELS_4X4);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + (start ? reserve_add : '0) - RESERVE_BITS'(band_valid);
    end
  end

  // WORD SEQUENCER
  logic [WORD_BITS-1:0] word;
  logic [WORD_BITS-1:0] before_last;
  logic final_word;
  logic [PHASES_5X5-1:0] phase_5x5;
  logic [PHASES_4X4-1:0] phase_4x4;

  assign before_last = mosaic ? WORD_BITS'(CW_WORDS_5X5 - 2) : WORD_BITS'(CW_WORDS_4X4 - 2);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      busy <= 1'b0;
      word <= '0;
      final_word <= 1'b0;
      phase_5x5 <= '0;
      phase_4x4 <= '0;
    end else if (start) begin
      busy <= 1'b1;
      word <= WORD_BITS'(1);
      final_word <= 1'b0;
      phase_5x5 <= next_mosaic ? PHASES_5X5'(2) : '0;
      phase_4x4 <= next_mosaic ? '0 : PHASES_4X4'(2);
    end else if (final_word) begin
      busy <= 1'b0;
      word <= '0;
      final_word <= 1'b0;
      phase_5x5 <= '0;
      phase_4x4 <= '0;
    end else if (busy) begin
      word <= word + 1'b1;
      final_word <= word == before_last;
      phase_5x5 <= {phase_5x5[PHASES_5X5-2:0], phase_5x5[PHASES_5X5-1]};
      phase_4x4 <= {phase_4x4[PHASES_4X4-2:0], phase_4x4[PHASES_4X4-1]};
    end
  end

  // MATRIX BUFFER
  // Word 0 is read in the accept cycle, from the half that a swap selects.
  logic read_enable;
  logic [CW_ADDR_BITS-1:0] read_address;
  // verilator lint_off UNUSEDSIGNAL
  logic [MACRO_BITS-1:0] low_data;
  logic [MACRO_BITS-1:0] high_data;
  // verilator lint_on UNUSEDSIGNAL
  logic [NUM_MACS-1:0][COEF_BITS-1:0] matrix_word;

  assign read_enable = busy || start;
  assign read_address = {read_half ^ (!busy && slot_first), word};

  regfile_128x64 u_matrix_low (
    .clk   (core_clk),
    .ren   (read_enable),
    .raddr (read_address),
    .rdata (low_data),
    .wen   (write_enable),
    .waddr (write_address),
    .wdata ({{(MACRO_BITS - HALF_BITS){1'b0}}, write_data[HALF_BITS-1:0]})
  );

  regfile_128x64 u_matrix_high (
    .clk   (core_clk),
    .ren   (read_enable),
    .raddr (read_address),
    .rdata (high_data),
    .wen   (write_enable),
    .waddr (write_address),
    .wdata ({{(MACRO_BITS - HALF_BITS){1'b0}}, write_data[CW_BITS-1:HALF_BITS]})
  );

  assign matrix_word = {high_data[HALF_BITS-1:0], low_data[HALF_BITS-1:0]};

  // WORKING REGISTER
  logic working_clk;
  logic [SP_BITS-1:0] working;

  clock_gate u_working_gate (
    .clk       (core_clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (working_clk)
  );

  always_ff @(posedge working_clk) begin
    working <= slot_pixels;
  end

  // OPERAND SELECT
  // Word 0 takes its pixels from the slot, because the working register loads at the end of that cycle.
  logic [NUM_MACS-1:0][PIXEL_BITS-1:0] selected;
  logic [NUM_MACS-1:0][PIXEL_BITS-1:0] operand;

  always_comb begin
    for (int mac = 0; mac < NUM_MACS; mac++) begin
      selected[mac] = {PIXEL_BITS{!busy}} & slot_pixels[PIXEL_BITS*mac +: PIXEL_BITS];
      for (int phase = 0; phase < PHASES_5X5; phase++) begin
        selected[mac] = selected[mac] | ({PIXEL_BITS{phase_5x5[phase]}} & working[PIXEL_BITS*pixel_index(PIXELS_5X5, phase, mac) +: PIXEL_BITS]);
      end
      for (int phase = 0; phase < PHASES_4X4; phase++) begin
        selected[mac] = selected[mac] | ({PIXEL_BITS{phase_4x4[phase]}} & working[PIXEL_BITS*pixel_index(PIXELS_4X4, phase, mac) +: PIXEL_BITS]);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    operand <= selected;
  end

  // BAND CONTROL
  logic boundary_next;
  logic [GROUPS-1:0] closing_next;
  logic close_next;
  logic last_next;
  logic first_next;

  always_comb begin
    boundary_next = !busy;
    closing_next = '0;
    for (int phase = 0; phase < PHASES_5X5; phase++) begin
      boundary_next = boundary_next || (phase_5x5[phase] && split_position(PIXELS_5X5, phase) < NUM_MACS);
      for (int group = 0; group < GROUPS; group++) begin
        closing_next[group] = closing_next[group] || (phase_5x5[phase] && group_closes(PIXELS_5X5, phase, group_first(group), group_size(group)));
      end
    end
    for (int phase = 0; phase < PHASES_4X4; phase++) begin
      boundary_next = boundary_next || (phase_4x4[phase] && split_position(PIXELS_4X4, phase) < NUM_MACS);
      for (int group = 0; group < GROUPS; group++) begin
        closing_next[group] = closing_next[group] || (phase_4x4[phase] && group_closes(PIXELS_4X4, phase, group_first(group), group_size(group)));
      end
    end
  end

  // Word 0 starts a band but closes none.
  assign close_next = boundary_next && busy;
  assign last_next = close_next && final_word;
  assign first_next = !busy;

  // CONTROL PIPELINE
  logic [6:1] close_stage;
  logic [6:1] last_stage;
  logic [4:1] boundary_stage;
  logic [4:1] first_stage;
  logic [GROUPS-1:0] closing_stage [1:3];
  logic [GROUPS-1:0] opening_stage;
  logic [3:0] shift_position;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      close_stage <= '0;
      last_stage <= '0;
      shift_position <= DEFAULT_ROUND;
    end else begin
      close_stage <= {close_stage[5:1], close_next};
      last_stage <= {last_stage[5:1], last_next};
      if (first_stage[4]) begin
        shift_position <= round_position;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    boundary_stage <= {boundary_stage[3:1], boundary_next};
    first_stage <= {first_stage[3:1], first_next};
    closing_stage[1] <= closing_next;
    closing_stage[2] <= closing_stage[1];
    closing_stage[3] <= closing_stage[2];
    opening_stage <= {GROUPS{boundary_stage[2]}} & ~closing_stage[2];
  end

  // MULTIPLY
  logic [GROUPS-1:0][SUM_BITS-1:0] group_sum;
  logic [GROUPS-1:0][SUM_BITS-1:0] group_carry;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    localparam int FIRST = group_first(group);
    localparam int SIZE = group_size(group);

    lane_multiply #(
      .PRODUCTS (SIZE)
    ) u_multiply (
      .core_clk     (core_clk),
      .coefficients (matrix_word[FIRST +: SIZE]),
      .pixels       (operand[FIRST +: SIZE]),
      .sum          (group_sum[group]),
      .carry        (group_carry[group])
    );
  end

  // ACCUMULATE AND ROUND
  logic [BAND_BITS-1:0] trunc;
  logic below_zero;
  logic above_range;
  logic guard;
  logic sticky;
  logic [BAND_BITS-1:0] rounded_band;

  lane_accumulate #(
    .GROUPS (GROUPS)
  ) u_accumulate (
    .core_clk    (core_clk),
    .group_sum   (group_sum),
    .group_carry (group_carry),
    .closing     (closing_stage[3]),
    .opening     (opening_stage),
    .boundary    (boundary_stage[4]),
    .close       (close_stage[4]),
    .position    (shift_position),
    .trunc       (trunc),
    .below_zero  (below_zero),
    .above_range (above_range),
    .guard       (guard),
    .sticky      (sticky)
  );

  lane_round u_round (
    .core_clk       (core_clk),
    .trunc_in       (trunc),
    .below_zero_in  (below_zero),
    .above_range_in (above_range),
    .guard_in       (guard),
    .sticky_in      (sticky),
    .band           (rounded_band)
  );

  // BAND BUFFER
  lane_band_buffer u_band_buffer (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .write      (close_stage[6]),
    .write_last (last_stage[6]),
    .write_band (rounded_band),
    .band_ready (band_ready),
    .band_data  (band_data),
    .band_valid (band_valid),
    .band_last  (band_last)
  );

  // SCAN
  assign scan_out = '0;

endmodule
