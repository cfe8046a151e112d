// Serial modular multiplier that gives the stride of the next group.
module gatherer_stride (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic [11:0] restart_minus,       // 1 - (N-1)
  input  logic [10:0] last_slot,           // N-1, the modulus
  input  logic [9:0]  row_length,          // S, the factor
  input  logic        write_take,
  input  logic        read_take,
  output logic [10:0] stride_next,
  output logic [11:0] stride_next_minus,   // stride_next - (N-1)
  output logic        write_ready,
  output logic        read_ready
);

  typedef enum logic [1:0] {
    IDLE,
    MULTIPLY,
    FINISH
  } state_t;

  state_t      state;
  logic        stride_valid;
  logic        write_took;
  logic        read_took;
  logic [9:0]  factor;
  logic [10:0] addend;
  logic [11:0] addend_minus;               // addend - (N-1)
  logic [10:0] product;
  logic [10:0] product_sum;
  logic [11:0] product_sum_minus;
  logic [11:0] addend_double_minus;
  logic [11:0] product_minus;

  // SHIFT AND ADD STEP
  // Both the running product and the doubled addend stay below N-1, so one compare-and-subtract each suffices.
  assign product_sum = product + addend;
  assign product_sum_minus = {1'b0, product} + addend_minus;
  assign addend_double_minus = {1'b0, addend} + addend_minus;
  assign product_minus = {1'b0, product} - {1'b0, last_slot};

  assign write_ready = stride_valid && !write_took;
  assign read_ready = stride_valid && !read_took;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      stride_valid <= 1'b0;
      write_took <= 1'b0;
      read_took <= 1'b0;
      stride_next <= '0;
      stride_next_minus <= '0;
    end else if (restart) begin
      state <= IDLE;
      stride_valid <= 1'b0;
      write_took <= 1'b1;
      read_took <= 1'b1;
      stride_next <= 11'd1;
      stride_next_minus <= restart_minus;
    end else begin
      if (write_take) begin
        write_took <= 1'b1;
      end
      if (read_take) begin
        read_took <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (write_took && read_took) begin
            state <= MULTIPLY;
            stride_valid <= 1'b0;
            write_took <= 1'b0;
            read_took <= 1'b0;
          end
        end

        MULTIPLY: begin
          if (factor[9:1] == '0) begin
            state <= FINISH;
          end
        end

        default: begin
          state <= IDLE;
          stride_valid <= 1'b1;
          stride_next <= product;
          stride_next_minus <= product_minus;
        end
      endcase
    end
  end

  // DATAPATH
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      factor <= row_length;
      addend <= stride_next;
      addend_minus <= stride_next_minus;
      product <= '0;
    end else if (state == MULTIPLY) begin
      factor <= factor >> 1;
      if (factor[0]) begin
        product <= product_sum_minus[11] ? product_sum : product_sum_minus[10:0];
      end
      if (addend_double_minus[11]) begin
        addend <= {addend[9:0], 1'b0};
        addend_minus <= addend_double_minus;
      end else begin
        addend <= addend_double_minus[10:0];
        addend_minus <= {addend_minus[10:0], 1'b0};
      end
    end
  end

endmodule
