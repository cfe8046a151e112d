// Input register of the pixel stream on pix_clk.
module pixel_ingress (
  input  logic        pix_clk,
  input  logic        rst_n,
  input  logic        accept,       // low while either reset is asserted
  input  logic [95:0] s_axis_tdata,
  input  logic [1:0]  s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        fifo_ready,
  output logic        fifo_write,
  output logic [98:0] fifo_data
);

  assign s_axis_tready = fifo_ready && accept;

  // Data is captured in every cycle and qualified by fifo_write
  always_ff @(posedge pix_clk) begin
    fifo_data <= {s_axis_tlast, s_axis_tuser, s_axis_tdata};
  end

  always_ff @(posedge pix_clk) begin
    if (!rst_n) begin
      fifo_write <= 1'b0;
    end else begin
      fifo_write <= s_axis_tvalid && s_axis_tready;
    end
  end

endmodule
