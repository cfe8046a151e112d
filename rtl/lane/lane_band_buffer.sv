// Band buffer between the rounding stage and the band port.
module lane_band_buffer
  import mandolin_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 scan_en,
  input  logic                 write,
  input  logic                 write_last,
  input  logic [BAND_BITS-1:0] write_band,
  input  logic                 band_ready,
  output logic [BAND_BITS-1:0] band_data,
  output logic                 band_valid,
  output logic                 band_last
);

  localparam int POINTER_BITS = $clog2(BAND_BUFFER);

  // ENTRIES
  logic [BAND_BUFFER-1:0][BAND_BITS:0] entry;
  logic [POINTER_BITS:0] write_pointer;
  logic [POINTER_BITS:0] read_pointer;

  for (genvar index = 0; index < BAND_BUFFER; index++) begin : g_entry
    logic entry_clk;
    logic [BAND_BITS:0] stored;

    clock_gate u_gate (
      .clk       (core_clk),
      .enable    (write && (write_pointer[POINTER_BITS-1:0] == POINTER_BITS'(index))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {write_last, write_band};
    end

    assign entry[index] = stored;
  end

  // READ SIDE
  // An empty buffer passes the incoming band straight to the port flops, which saves a cycle of latency.
  logic empty;
  logic available;
  logic take;
  logic [BAND_BITS:0] head;

  assign empty = write_pointer == read_pointer;
  assign available = !empty || write;
  assign take = available && band_ready;
  assign head = empty ? {write_last, write_band} : entry[read_pointer[POINTER_BITS-1:0]];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      band_valid <= 1'b0;
      band_last <= 1'b0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (take) begin
        read_pointer <= read_pointer + 1'b1;
      end
      band_valid <= take;
      band_last <= take && head[BAND_BITS];
    end
  end

  always_ff @(posedge core_clk) begin
    if (available) begin
      band_data <= head[BAND_BITS-1:0];
    end
  end

endmodule
