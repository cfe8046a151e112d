// Slot address stream of the in-place line buffer, one modular step per access.
module gatherer_stream (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic [10:0] last_slot,           // N-1
  input  logic        advance,
  input  logic        load_stride,
  input  logic [10:0] stride_in,
  input  logic [11:0] stride_minus_in,     // stride - (N-1), two's complement
  output logic [10:0] slot
);

  logic [10:0] index;
  logic [10:0] index_next;
  logic        at_last;
  logic [10:0] stride;
  logic [11:0] stride_minus;
  logic [10:0] sum;
  logic [11:0] sum_minus;
  logic [10:0] slot_step;

  // MODULAR STEP
  assign index_next = index + 11'd1;
  assign sum = slot + stride;
  assign sum_minus = {1'b0, slot} + stride_minus;
  assign slot_step = sum_minus[11] ? sum : sum_minus[10:0];

  // INDEX AND SLOT
  // Slice N-1 never moves, so the last index of a group takes slot N-1 instead of the step.
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      index <= '0;
      slot <= '0;
      at_last <= 1'b0;
    end else if (advance) begin
      if (at_last) begin
        index <= '0;
        slot <= '0;
        at_last <= 1'b0;
      end else begin
        index <= index_next;
        if (index_next == last_slot) begin
          slot <= last_slot;
          at_last <= 1'b1;
        end else begin
          slot <= slot_step;
        end
      end
    end
  end

  // STRIDE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stride <= '0;
      stride_minus <= '0;
    end else if (load_stride) begin
      stride <= stride_in;
      stride_minus <= stride_minus_in;
    end
  end

endmodule
