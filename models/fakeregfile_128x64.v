// Behavioural model of the 1R1W 128x64 register file, with the ports of its LEF and Liberty view.

// READ COUNT
// No port shows a read, so every instance adds its reads here for the testbenches to compare with the
// specification. The model's own file holds the package, because every build that takes the model needs it.
package regfile_activity_pkg;
  int unsigned reads = 0;
endpackage

module fakeregfile_128x64 (
  input             rclk,
  input             ren_in,
  input      [6:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wclk,
  input             wen_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  import regfile_activity_pkg::reads;

  reg [63:0] mem [0:127];

  // A read of the address written in the same cycle returns the old word
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
      reads = reads + 1;
    end
  end

  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

endmodule
