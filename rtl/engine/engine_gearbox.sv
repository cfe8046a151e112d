// Eight-to-ten gearbox from interpolated half words to broadcast lane words.
module engine_gearbox
  import mandolin_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,
  input  logic                                   start,
  input  logic                                   mosaic,
  input  logic                                   half,
  input  logic                                   first,
  input  logic                                   word_valid,
  input  logic                                   word_last,
  input  logic [CLASS_COEFS/2-1:0][COEF_BITS-1:0] words,
  output logic                                   cw_en,
  output logic [CW_ADDR_BITS-1:0]                cw_addr,
  output logic [CW_BITS-1:0]                     cw_data,
  output logic                                   cw_done,
  output logic                                   cw_first
);

  localparam int LERPS = CLASS_COEFS / 2;
  localparam int SLOTS = 3;
  localparam int ENTRIES = SLOTS * LERPS;
  localparam int PAIRS = ENTRIES / 2;
  localparam int STEP = NUM_MACS / 2;
  localparam logic [5:0] LAST_5X5 = 6'(CW_WORDS_5X5 - 1);
  localparam logic [5:0] LAST_4X4 = 6'(CW_WORDS_4X4 - 1);

  logic [SLOTS-1:0][LERPS-1:0][COEF_BITS-1:0] slot;
  logic [ENTRIES-1:0][COEF_BITS-1:0]          buffer;
  logic [4:0] occupancy;
  logic [3:0] read_pair;    // read position in entry pairs
  logic [1:0] write_slot;
  logic       input_done;
  logic       active;
  logic [5:0] word;
  logic       last_sent;

  logic       last_word;
  logic       send;
  logic       output_clk;

  logic [NUM_MACS-1:0][COEF_BITS-1:0] window;
  logic [NUM_MACS-1:0]                blank;

  // FLOW
  // At most eight entries come in and ten go out per cycle. The buffer then never
  // holds more than 16 of its 24 entries and needs no back-pressure. A 4x4 matrix ends with six entries in the
  // buffer, so its last word goes out on input_done.
  assign last_word = word == (mosaic ? LAST_5X5 : LAST_4X4);
  assign send = active && (occupancy >= 5'(NUM_MACS) || input_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      occupancy <= 5'd0;
      read_pair <= 4'd0;
      write_slot <= 2'd0;
      input_done <= 1'b0;
      word <= 6'd0;
    end else if (start) begin
      active <= 1'b1;
      occupancy <= 5'd0;
      read_pair <= 4'd0;
      write_slot <= 2'd0;
      input_done <= 1'b0;
      word <= 6'd0;
    end else begin
      occupancy <= occupancy + (word_valid ? 5'(LERPS) : 5'd0) - (send ? 5'(NUM_MACS) : 5'd0);
      if (word_valid) begin
        write_slot <= (write_slot == 2'(SLOTS - 1)) ? 2'd0 : write_slot + 2'd1;
        input_done <= word_last;
      end
      if (send) begin
        read_pair <= (read_pair >= 4'(PAIRS - STEP)) ? read_pair - 4'(PAIRS - STEP) : read_pair + 4'(STEP);
        word <= word + 6'd1;
        active <= !last_word;
      end
    end
  end

  // BUFFER
  for (genvar j = 0; j < SLOTS; j++) begin : g_slot
    logic slot_clk;

    clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (word_valid && write_slot == 2'(j)),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot[j] <= words;
    end
  end

  assign buffer = slot;

  // LANE WORD
  // Entries at or above P * P are forced to zero in the last word.
  for (genvar m = 0; m < NUM_MACS; m++) begin : g_window
    logic [PAIRS-1:0][COEF_BITS-1:0] candidates;

    for (genvar pair = 0; pair < PAIRS; pair++) begin : g_candidate
      assign candidates[pair] = buffer[(2 * pair + m) % ENTRIES];
    end

    assign window[m] = candidates[read_pair];
    assign blank[m] = last_word && (m >= (mosaic ? 5 : 6));
  end

  clock_gate u_output_gate (
    .clk       (clk),
    .enable    (send),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    for (int m = 0; m < NUM_MACS; m++) begin
      cw_data[COEF_BITS*m +: COEF_BITS] <= blank[m] ? '0 : window[m];
    end
  end

  // BROADCAST CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cw_en <= 1'b0;
      cw_addr <= '0;
      last_sent <= 1'b0;
      cw_done <= 1'b0;
      cw_first <= 1'b0;
    end else begin
      cw_en <= send;
      if (send) begin
        cw_addr <= {half, word};
      end
      last_sent <= send && last_word;
      cw_done <= last_sent;
      cw_first <= last_sent && first;
    end
  end

endmodule
