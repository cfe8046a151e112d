// Sixteen-entry asynchronous FIFO with Gray pointers, from pix_clk to core_clk.
module async_fifo #(
  parameter int WIDTH = 99
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_ready,   // a beat taken now can be written in the next cycle
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  input  logic             rd_ready,
  input  logic             scan_en
);

  localparam int DEPTH = 16;
  localparam int PTR_BITS = 5;

  logic [PTR_BITS-1:0] write_bin;
  logic [PTR_BITS-1:0] write_bin_next;
  logic [PTR_BITS-1:0] write_gray;
  logic [PTR_BITS-1:0] read_gray_sync;
  logic [PTR_BITS-1:0] read_bin_sync;
  logic [PTR_BITS-1:0] write_used;
  logic                write_agreed;
  logic                write_room;

  logic [PTR_BITS-1:0] read_bin;
  logic [PTR_BITS-1:0] read_bin_next;
  logic [PTR_BITS-1:0] read_gray;
  logic [PTR_BITS-1:0] write_gray_sync;
  logic                fifo_empty;
  logic                out_load;
  logic                out_clk;

  logic [WIDTH-1:0] entry [DEPTH];
  logic [DEPTH-1:0] entry_clk;

  // STORAGE
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    clock_gate u_gate (
      .clk       (wr_clk),
      .enable    (wr_en && write_bin[3:0] == 4'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge entry_clk[i]) begin
      value <= wr_data;
    end

    assign entry[i] = value;
  end

  // WRITE POINTER
  assign write_bin_next = write_bin + PTR_BITS'(wr_en);

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      write_bin <= '0;
      write_gray <= '0;
    end else begin
      write_bin <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  cdc_sync #(
    .WIDTH (PTR_BITS)
  ) u_read_sync (
    .clk      (wr_clk),
    .async_in (read_gray),
    .sync_out (read_gray_sync)
  );

  for (genvar i = 0; i < PTR_BITS; i++) begin : g_read_bin
    assign read_bin_sync[i] = ^read_gray_sync[PTR_BITS-1:i];
  end

  // WRITE READY
  // The beat in the ingress register and the one wr_ready may take now both
  // count as used, so a taken beat always finds a free entry.
  assign write_used = write_bin - read_bin_sync;
  assign write_room = {1'b0, write_used} + (PTR_BITS + 1)'(wr_en) + (PTR_BITS + 1)'(wr_ready) <= (PTR_BITS + 1)'(DEPTH - 1);

  // After a reset the writer waits until both pointers read zero, so a read
  // pointer that is still being cleared is never taken for free space.
  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      write_agreed <= 1'b0;
      wr_ready <= 1'b0;
    end else begin
      write_agreed <= write_agreed || read_gray_sync == write_gray;
      wr_ready <= write_agreed && write_room;
    end
  end

  // READ POINTER
  cdc_sync #(
    .WIDTH (PTR_BITS)
  ) u_write_sync (
    .clk      (rd_clk),
    .async_in (write_gray),
    .sync_out (write_gray_sync)
  );

  assign fifo_empty = read_gray == write_gray_sync;
  assign out_load = !fifo_empty && (!rd_valid || rd_ready);
  assign read_bin_next = read_bin + PTR_BITS'(out_load);

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      read_bin <= '0;
      read_gray <= '0;
      rd_valid <= 1'b0;
    end else begin
      read_bin <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
      rd_valid <= out_load || (rd_valid && !rd_ready);
    end
  end

  // OUTPUT REGISTER
  clock_gate u_out_gate (
    .clk       (rd_clk),
    .enable    (out_load),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    rd_data <= entry[read_bin[3:0]];
  end

endmodule
