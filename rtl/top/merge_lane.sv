// Four-beat band assembler for one lane of the output merge.
module merge_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [15:0]  band_data,
  input  logic         band_valid,
  input  logic         band_last,
  output logic         band_ready,
  output logic         beat_valid,
  output logic [127:0] beat_data,
  input  logic         beat_pop
);

  localparam int BEATS = 4;

  logic [15:0] arrival_data;
  logic        arrival_valid;
  logic        arrival_last;

  logic [15:0]      slot [BEATS][8];
  logic [4:0]       count;        // band index in the superpixel, its low bits are the slot
  logic [1:0]       write_beat;
  logic [1:0]       read_beat;
  logic [BEATS-1:0] full;

  logic             close;
  logic [4:0]       count_next;
  logic [1:0]       write_beat_next;
  logic [BEATS-1:0] full_seen;
  logic             fill_free;
  logic             next_free;
  logic             after_free;
  logic             ready_previous;
  logic             first_closes;
  logic             second_closes;
  logic [1:0]       closures;
  logic             ready_next;

  // ARRIVAL REGISTER
  always_ff @(posedge clk) begin
    arrival_data <= band_data;
    arrival_last <= band_last;
    if (!rst_n) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= band_valid;
    end
  end

  // SLOTS
  for (genvar b = 0; b < BEATS; b++) begin : g_beat
    for (genvar i = 0; i < 8; i++) begin : g_slot
      logic        slot_clk;
      logic [15:0] value;

      clock_gate u_gate (
        .clk       (clk),
        .enable    (arrival_valid && write_beat == 2'(b) && count[2:0] == 3'(i)),
        .scan_en   (scan_en),
        .gated_clk (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        value <= arrival_data;
      end

      assign slot[b][i] = value;
    end
  end

  // WRITE SIDE
  // A beat closes on its eighth band or on the last band of a superpixel
  assign close = arrival_valid && (count[2:0] == 3'd7 || arrival_last);
  assign count_next = !arrival_valid ? count :
                      arrival_last   ? 5'd0  :
                                       count + 5'd1;
  assign write_beat_next = write_beat + 2'(close);

  // BAND READY
  // The bands already promised (band_ready in this and the last cycle) and
  // the one asked for now must all find a slot. A beat closes at slot 7 or
  // at band 24, and every closure before the band asked for now moves it
  // one beat further on.
  for (genvar b = 0; b < BEATS; b++) begin : g_seen
    assign full_seen[b] = full[b] || (close && write_beat == 2'(b));
  end

  assign fill_free = !full_seen[write_beat_next];
  assign next_free = !full_seen[write_beat_next + 2'd1];
  assign after_free = !full_seen[write_beat_next + 2'd2];

  assign first_closes = count_next[2:0] == 3'd7 || count_next == 5'd24;
  assign second_closes = first_closes ? count_next == 5'd23 : count_next[2:0] == 3'd6;
  assign closures = 2'(first_closes && (band_ready || ready_previous))
                  + 2'(second_closes && band_ready && ready_previous);
  assign ready_next = fill_free && (closures == 2'd0 || (next_free && (closures == 2'd1 || after_free)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      write_beat <= '0;
      read_beat <= '0;
      full <= '0;
      band_ready <= 1'b0;
      ready_previous <= 1'b0;
    end else begin
      count <= count_next;
      write_beat <= write_beat_next;
      read_beat <= read_beat + 2'(beat_pop);
      for (int b = 0; b < BEATS; b++) begin
        full[b] <= (full[b] && !(beat_pop && read_beat == 2'(b))) || (close && write_beat == 2'(b));
      end
      band_ready <= ready_next;
      ready_previous <= band_ready;
    end
  end

  // READ SIDE
  assign beat_valid = full[read_beat];

  for (genvar i = 0; i < 8; i++) begin : g_read
    assign beat_data[16*i +: 16] = slot[read_beat][i];
  end

endmodule
