// Coefficient engine: grid banks, tile sequencing, interpolation and matrix broadcast.
module mandolin_engine
  import mandolin_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic                     ld_en,
  input  logic [1:0]               ld_class,
  input  logic [7:0]               ld_addr,
  input  logic [CLASS_BITS-1:0]    ld_data,
  output logic                     ld_idle,
  input  logic                     cfg_start,
  input  logic                     cfg_end,
  input  logic                     cfg_mosaic,
  input  logic [9:0]               cfg_row_length,
  input  logic [9:0]               cfg_rows,
  input  logic [15:0]              cfg_step_x,
  input  logic [15:0]              cfg_step_y,
  output logic                     cw_en,
  output logic [CW_ADDR_BITS-1:0]  cw_addr,
  output logic [CW_BITS-1:0]       cw_data,
  output logic                     cw_done,
  output logic                     cw_first,
  input  logic [LANES-1:0]         cw_swap,
  input  logic                     scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                     test_mode,
  input  logic [ENGINE_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [ENGINE_CHAINS-1:0] scan_out
);

  localparam int BANKS = CLASS_BITS / 64;
  localparam int LERPS = CLASS_COEFS / 2;
  localparam int STAGES = 5;

  logic                  load_en;
  logic [1:0]            load_class;
  logic [7:0]            load_addr;
  logic [CLASS_BITS-1:0] load_data;
  logic                  frame_start;
  logic                  frame_end;
  logic                  frame_mosaic;
  logic [9:0]            frame_row_length;
  logic [9:0]            frame_rows;
  logic [15:0]           frame_step_x;
  logic [15:0]           frame_step_y;
  logic [LANES-1:0]      swap;
  logic                  load_clk;

  logic            tiles_left;
  logic            tile_first;
  logic            tile_mosaic;
  logic [1:0]      tile_order;
  logic [7:0]      tile_weight_x;
  logic [7:0]      tile_weight_y;
  logic [3:0][7:0] tile_base;

  logic            start;
  logic            mosaic;
  logic            first;
  logic            half;
  logic            read;
  logic [3:0][7:0] read_address;
  logic [STAGES-1:0] stage_load;
  logic [STAGES-1:0] stage_clk;
  logic            word_valid;
  logic            word_last;

  logic [3:0][CLASS_BITS-1:0]            class_word;
  logic [LERPS-1:0][COEF_BITS-1:0]       interpolated;

  assign scan_out = '0;

  // PORT REGISTERS
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      load_en <= 1'b0;
      frame_start <= 1'b0;
      frame_end <= 1'b0;
      swap <= '0;
    end else begin
      load_en <= ld_en;
      frame_start <= cfg_start;
      frame_end <= cfg_end;
      swap <= cw_swap;
    end
  end

  always_ff @(posedge core_clk) begin
    load_class <= ld_class;
    load_addr <= ld_addr;
    frame_mosaic <= cfg_mosaic;
    frame_row_length <= cfg_row_length;
    frame_rows <= cfg_rows;
    frame_step_x <= cfg_step_x;
    frame_step_y <= cfg_step_y;
  end

  // Load data is taken only while the banks are free, which is rare during a frame.
  clock_gate u_load_gate (
    .clk       (core_clk),
    .enable    (ld_idle),
    .scan_en   (scan_en),
    .gated_clk (load_clk)
  );

  always_ff @(posedge load_clk) begin
    load_data <= ld_data;
  end

  // TILE SEQUENCE AND HANDOVER
  engine_tile u_tile (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .frame_start      (frame_start),
    .frame_end        (frame_end),
    .frame_mosaic     (frame_mosaic),
    .frame_row_length (frame_row_length),
    .frame_rows       (frame_rows),
    .frame_step_x     (frame_step_x),
    .frame_step_y     (frame_step_y),
    .advance          (start),
    .tiles_left       (tiles_left),
    .first            (tile_first),
    .mosaic           (tile_mosaic),
    .order            (tile_order),
    .weight_x         (tile_weight_x),
    .weight_y         (tile_weight_y),
    .base             (tile_base)
  );

  engine_control #(.STAGES(STAGES)) u_control (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .frame_start   (frame_start),
    .frame_end     (frame_end),
    .swap          (swap),
    .tiles_left    (tiles_left),
    .tile_first    (tile_first),
    .tile_mosaic   (tile_mosaic),
    .tile_base     (tile_base),
    .matrix_done   (cw_done),
    .start         (start),
    .mosaic        (mosaic),
    .first         (first),
    .half          (half),
    .read          (read),
    .read_address  (read_address),
    .stage_load    (stage_load),
    .word_valid    (word_valid),
    .word_last     (word_last),
    .ld_idle       (ld_idle)
  );

  // COEFFICIENT BANKS
  for (genvar k = 0; k < 4; k++) begin : g_class
    logic       bank_load;
    logic [7:0] bank_addr;

    assign bank_load = load_en && load_class == 2'(k);
    assign bank_addr = bank_load ? load_addr : read_address[k];

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      sram_256x64 u_bank (
        .clk   (core_clk),
        .ce    (bank_load || read),
        .we    (bank_load),
        .addr  (bank_addr),
        .wdata (load_data[64*b +: 64]),
        .rdata (class_word[k][64*b +: 64])
      );
    end
  end

  // INTERPOLATION
  for (genvar j = 0; j < STAGES; j++) begin : g_stage_gate
    clock_gate u_gate (
      .clk       (core_clk),
      .enable    (stage_load[j]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[j])
    );
  end

  for (genvar i = 0; i < LERPS; i++) begin : g_lerp
    logic [3:0][2*COEF_BITS-1:0] class_pairs;
    logic                        settings_clk;

    clock_gate u_settings_gate (
      .clk       (core_clk),
      .enable    (start),
      .scan_en   (scan_en),
      .gated_clk (settings_clk)
    );

    for (genvar k = 0; k < 4; k++) begin : g_pair
      assign class_pairs[k] = {class_word[k][COEF_BITS*(i+LERPS) +: COEF_BITS], class_word[k][COEF_BITS*i +: COEF_BITS]};
    end

    engine_lerp u_lerp (
      .clk           (core_clk),
      .rst_n         (core_rst_n),
      .settings_clk  (settings_clk),
      .stage1_clk    (stage_clk[0]),
      .stage2_clk    (stage_clk[1]),
      .stage3_clk    (stage_clk[2]),
      .stage4_clk    (stage_clk[3]),
      .stage5_clk    (stage_clk[4]),
      .tile_order    (tile_order),
      .tile_weight_x (tile_weight_x),
      .tile_weight_y (tile_weight_y),
      .half_advance  (stage_load[0]),
      .class_pairs   (class_pairs),
      .coef          (interpolated[i])
    );
  end

  // BROADCAST
  engine_gearbox u_gearbox (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .start      (start),
    .mosaic     (mosaic),
    .half       (half),
    .first      (first),
    .word_valid (word_valid),
    .word_last  (word_last),
    .words      (interpolated),
    .cw_en      (cw_en),
    .cw_addr    (cw_addr),
    .cw_data    (cw_data),
    .cw_done    (cw_done),
    .cw_first   (cw_first)
  );

endmodule
