// Splits the input stream into pixel beats, configuration and coefficient writes.
module packet_decoder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         parse_rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic [98:0]  in_data,
  output logic         in_ready,

  output logic         px_valid,
  input  logic         px_ready,
  output logic [95:0]  px_data,
  output logic         px_sof,
  output logic         px_eol,
  output logic         px_break,

  output logic         pend_mosaic,
  output logic [3:0]   pend_round,
  output logic [9:0]   pend_row_length,
  output logic [9:0]   pend_rows,
  output logic [15:0]  pend_step_x,
  output logic [15:0]  pend_step_y,
  input  logic         gth_idle,

  output logic         ld_en,
  output logic [1:0]   ld_class,
  output logic [7:0]   ld_addr,
  output logic [191:0] ld_data,
  input  logic         ld_idle
);

  import mandolin_pkg::*;

  typedef enum logic [2:0] {
    DROP,
    PIXELS,
    BREAK,
    FLUSH,
    WAIT_IDLE,
    COEFFICIENTS,
    SKIP
  } state_t;

  localparam int COEF_BEATS = 2 * NODE_WORDS;

  state_t state;
  logic   break_pending;
  logic   ld_idle_q;
  logic [1:0] idle_count;
  logic [6:0] data_beat;

  logic [95:0] beat;
  logic [1:0]  user;
  logic        last;
  logic        is_pixel;
  logic        is_header;
  logic        is_packet_data;
  logic        take;
  logic        push_pixel;
  logic        push_break;
  logic        px_empty;

  logic        skid_valid;
  logic [95:0] skid_data;
  logic        skid_sof;
  logic        skid_eol;
  logic        skid_break;
  logic        px_take;
  logic        push;
  logic        out_load;
  logic        skid_load;
  logic        out_clk;
  logic        skid_clk;

  assign beat = in_data[95:0];
  assign user = in_data[97:96];
  assign last = in_data[98];
  assign is_pixel = !user[1];
  assign is_header = user == 2'b11;
  assign is_packet_data = user == 2'b10;

  // BEAT ACCEPTANCE
  always_comb begin
    in_ready = 1'b0;
    if (!break_pending) begin
      case (state)
        DROP:         in_ready = user == 2'b01 ? !skid_valid : !is_header;
        PIXELS:       in_ready = is_pixel ? !skid_valid : !is_header;
        FLUSH:        in_ready = px_empty;
        COEFFICIENTS: in_ready = is_packet_data;
        SKIP:         in_ready = is_packet_data;
        default:      in_ready = 1'b0;
      endcase
    end
  end

  assign take = in_valid && in_ready;
  assign push_pixel = take && is_pixel && (state == PIXELS || (state == DROP && user[0]));
  assign push_break = (break_pending || state == BREAK) && !skid_valid;

  // HEADER FIELDS
  logic [3:0] packet_type;
  logic       header_mosaic;
  logic [9:0] header_row_length;
  logic [9:0] header_rows;
  logic [9:0] row_limit;
  logic [9:0] clamped_row_length;
  logic [9:0] clamped_rows;
  logic [4:0] node;
  logic [1:0] node_row;
  logic [2:0] node_col;
  logic [2:0] node_slot;
  logic [7:0] node_base;
  logic       node_valid;

  assign packet_type = beat[3:0];
  assign header_mosaic = beat[4];
  assign header_row_length = beat[21:12];
  assign header_rows = beat[31:22];

  assign row_limit = header_mosaic ? 10'(MAX_ROW_5X5) : 10'(MAX_ROW_4X4);
  assign clamped_row_length = header_row_length == '0        ? 10'd1 :
                              header_row_length > row_limit ? row_limit :
                                                              header_row_length;
  assign clamped_rows = header_rows == '0 ? 10'd1 : header_rows;

  assign node = beat[12:8];
  assign node_valid = node < 5'(NODE_ROWS * NODE_COLS);
  assign node_row = node >= 5'd18 ? 2'd3 :
                    node >= 5'd12 ? 2'd2 :
                    node >= 5'd6  ? 2'd1 :
                                    2'd0;
  assign node_col = 3'(node - 5'(node_row) * 5'd6);
  assign node_slot = 3'(node_row[1]) * 3'd3 + 3'(node_col[2:1]);
  assign node_base = 8'(node_slot) * 8'(NODE_WORDS);

  // PARSER
  always_ff @(posedge clk) begin
    if (!parse_rst_n) begin
      state <= DROP;
      idle_count <= '0;
      data_beat <= '0;
    end else begin
      case (state)
        DROP: begin
          if (in_valid && !break_pending && is_header) begin
            state <= BREAK;
          end else if (push_pixel) begin
            state <= PIXELS;
          end
        end

        PIXELS: begin
          if (in_valid && is_header) begin
            state <= BREAK;
          end
        end

        BREAK: begin
          if (push_break) begin
            state <= FLUSH;
          end
        end

        FLUSH: begin
          idle_count <= '0;
          data_beat <= '0;
          if (take) begin
            if (last) begin
              state <= PIXELS;
            end else if (packet_type == 4'd1 && node_valid) begin
              state <= WAIT_IDLE;
            end else begin
              state <= SKIP;
            end
          end
        end

        // Both idle flags lag the break token by a few registers, so they
        // must hold for four cycles in a row.
        WAIT_IDLE: begin
          if (gth_idle && ld_idle_q) begin
            idle_count <= idle_count + 2'd1;
            if (idle_count == 2'd3) begin
              state <= COEFFICIENTS;
            end
          end else begin
            idle_count <= '0;
          end
        end

        COEFFICIENTS: begin
          if (take) begin
            if (data_beat != 7'(COEF_BEATS)) begin
              data_beat <= data_beat + 7'd1;
            end
            if (last) begin
              state <= PIXELS;
            end
          end else if (in_valid) begin
            state <= PIXELS;
          end
        end

        SKIP: begin
          if (take && last) begin
            state <= PIXELS;
          end else if (in_valid && !is_packet_data) begin
            state <= PIXELS;
          end
        end

        default: begin
          state <= DROP;
        end
      endcase
    end
  end

  // A reset of pix_clk alone leaves the gatherer running, so it is sent frame
  // breaks through the parser's reset and one after it. The gatherer drops a
  // break when no frame is open.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      break_pending <= 1'b0;
    end else if (!parse_rst_n) begin
      break_pending <= 1'b1;
    end else if (push_break) begin
      break_pending <= 1'b0;
    end
  end

  // PENDING CONFIGURATION
  logic write_config;
  logic config_clk;

  assign write_config = state == FLUSH && take && packet_type == 4'd0;

  clock_gate u_config_gate (
    .clk       (clk),
    .enable    (write_config || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      pend_mosaic <= 1'b1;
      pend_round <= 4'd10;
      pend_row_length <= 10'(MAX_ROW_5X5);
      pend_rows <= 10'd217;
      pend_step_x <= '0;
      pend_step_y <= '0;
    end else begin
      pend_mosaic <= header_mosaic;
      pend_round <= beat[11:8];
      pend_row_length <= clamped_row_length;
      pend_rows <= clamped_rows;
      pend_step_x <= beat[47:32];
      pend_step_y <= beat[63:48];
    end
  end

  // COEFFICIENT WRITES
  logic data_take;
  logic data_stored;
  logic write_low;
  logic write_high;
  logic low_clk;
  logic high_clk;
  logic [95:0] ld_low;
  logic [95:0] ld_high;

  assign data_take = state == COEFFICIENTS && take;
  assign data_stored = data_beat != 7'(COEF_BEATS);
  assign write_low = data_take && data_stored && !data_beat[0];
  assign write_high = data_take && data_stored && (data_beat[0] || last);

  clock_gate u_low_gate (
    .clk       (clk),
    .enable    (write_low),
    .scan_en   (scan_en),
    .gated_clk (low_clk)
  );

  clock_gate u_high_gate (
    .clk       (clk),
    .enable    (write_high),
    .scan_en   (scan_en),
    .gated_clk (high_clk)
  );

  always_ff @(posedge low_clk) begin
    ld_low <= beat;
  end

  // A matrix that ends after an odd number of data beats leaves the upper half zero
  always_ff @(posedge high_clk) begin
    ld_high <= data_beat[0] ? beat : '0;
  end

  assign ld_data = {ld_high, ld_low};

  always_ff @(posedge clk) begin
    ld_idle_q <= ld_idle;
    if (state == FLUSH && take) begin
      ld_class <= {node_row[0], node_col[0]};
      ld_addr <= node_base;
    end else if (ld_en) begin
      ld_addr <= ld_addr + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!parse_rst_n) begin
      ld_en <= 1'b0;
    end else begin
      ld_en <= write_high;
    end
  end

  // GATHERER STREAM
  assign push = push_pixel || push_break;
  assign px_take = px_valid && px_ready;
  assign px_empty = !px_valid && !skid_valid;
  assign out_load = skid_valid ? px_take : push && (!px_valid || px_take);
  assign skid_load = !skid_valid && push && px_valid && !px_take;

  clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_load),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= beat;
  end

  always_ff @(posedge out_clk) begin
    px_data <= skid_valid ? skid_data : beat;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      px_valid <= 1'b0;
      skid_valid <= 1'b0;
      px_sof <= 1'b0;
      px_eol <= 1'b0;
      px_break <= 1'b0;
      skid_sof <= 1'b0;
      skid_eol <= 1'b0;
      skid_break <= 1'b0;
    end else begin
      px_valid <= skid_valid || push || (px_valid && !px_take);
      skid_valid <= skid_load || (skid_valid && !px_take);
      if (skid_load) begin
        skid_sof <= push_pixel && user[0];
        skid_eol <= push_pixel && last;
        skid_break <= push_break;
      end
      if (out_load) begin
        px_sof <= skid_valid ? skid_sof : push_pixel && user[0];
        px_eol <= skid_valid ? skid_eol : push_pixel && last;
        px_break <= skid_valid ? skid_break : push_break;
      end
    end
  end

endmodule
