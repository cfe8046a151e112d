// Self-checking testbench of the coefficient engine, playing the decoder, the gatherer and four lanes.
module engine_tb;

  // SIZES
  localparam int CHAINS = 4;
  localparam int LANES = 4;
  localparam int COEF_LIMIT = 4096;
  localparam int FRAME_LIMIT = 256;
  localparam int WORD_LIMIT = 262144;
  localparam int RESET_CYCLES = 23;   // 20 ns of core_clk, the shortest pulse the top's reset pipeline gives
  localparam int RESET_SETTLE = 5;    // outputs may finish a pipeline stage or two before the reset reaches them
  localparam int MATRIX_LIMIT = 125;
  localparam int IDLE_SLACK = 4;

  // DUT PORTS
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ld_en = 1'b0;
  logic [1:0]   ld_class = '0;
  logic [7:0]   ld_addr = '0;
  logic [191:0] ld_data = '0;
  logic         ld_idle;
  logic         cfg_start = 1'b0;
  logic         cfg_end = 1'b0;
  logic         cfg_mosaic = 1'b0;
  logic [9:0]   cfg_row_length = '0;
  logic [9:0]   cfg_rows = '0;
  logic [15:0]  cfg_step_x = '0;
  logic [15:0]  cfg_step_y = '0;
  logic         cw_en;
  logic [6:0]   cw_addr;
  logic [119:0] cw_data;
  logic         cw_done;
  logic         cw_first;
  logic [LANES-1:0] cw_swap = '0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  mandolin_engine dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ld_en          (ld_en),
    .ld_class       (ld_class),
    .ld_addr        (ld_addr),
    .ld_data        (ld_data),
    .ld_idle        (ld_idle),
    .cfg_start      (cfg_start),
    .cfg_end        (cfg_end),
    .cfg_mosaic     (cfg_mosaic),
    .cfg_row_length (cfg_row_length),
    .cfg_rows       (cfg_rows),
    .cfg_step_x     (cfg_step_x),
    .cfg_step_y     (cfg_step_y),
    .cw_en          (cw_en),
    .cw_addr        (cw_addr),
    .cw_data        (cw_data),
    .cw_done        (cw_done),
    .cw_first       (cw_first),
    .cw_swap        (cw_swap),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // VECTORS
  // Each record is held four bits wider than the file's so that the all-ones fill marks a missing line.
  logic [205:0] coefs [0:COEF_LIMIT];
  logic [60:0]  frames [0:FRAME_LIMIT];
  logic [123:0] words [0:WORD_LIMIT];
  int coef_count;
  int frame_count;
  int word_count;

  // FRAME TABLE
  bit frame_mosaic [0:FRAME_LIMIT-1];
  int frame_tiles [0:FRAME_LIMIT-1];
  int frame_words [0:FRAME_LIMIT-1];
  int frame_base [0:FRAME_LIMIT-1];
  int frame_sent [0:FRAME_LIMIT-1];

  // RUN OPTIONS
  string test_name;
  string case_dir;
  string case_name;
  real period_ns;
  bit workload;
  bit stress;
  bit back_to_back;
  bit cut_run;
  bit reset_run;
  bit reload_run;
  bit late_run;
  bit generated;

  // BENCH STATE
  int cycle = 0;
  bit failed = 1'b0;
  bit running = 1'b0;
  bit in_reset = 1'b1;
  int reset_left = 0;
  int ignore_until = 0;
  int resets_done = 0;
  int reset_word = -1;
  int reset_matrix = -1;
  int finish_cycle = -1;

  // decoder
  int coef_next;
  int coef_gap;
  bit last_idle;

  // gatherer
  typedef enum int {GATHER_LOAD, GATHER_GAP, GATHER_FRAME, GATHER_WAIT_IDLE, GATHER_DONE} gather_state_t;
  gather_state_t gather_state;
  int frame_now;
  int gather_gap;
  int start_cycle;
  int end_cycle;
  int end_at;
  bit end_sent;
  bit idle_wait;
  bit start_early;

  // lanes
  bit lane_half [0:LANES-1];
  bit lane_ready [0:LANES-1];
  bit lane_ready_first [0:LANES-1];
  int lane_ready_matrix [0:LANES-1];
  int lane_next [0:LANES-1];
  int lane_delay [0:LANES-1];
  int lane_last_swap [0:LANES-1];
  int fourth_swap_cycle;

  // stray swaps
  bit stray_run;
  bit measure_open;
  bit measure_stray;
  int idle_latency;
  int idle_frames [0:1];

  // broadcast matrices
  int matrix_frame [0:WORD_LIMIT/16];
  int matrix_tile [0:WORD_LIMIT/16];
  bit matrix_half [0:WORD_LIMIT/16];
  int matrix_count;
  bit matrix_open;
  bit matrix_written [0:63];
  int matrix_words_seen;
  int last_done_cycle;
  int due_frame;
  int due_tile;
  int due_after;

  // figures
  int matrix_cycles_max;
  int matrix_samples;

  // APPLIED INPUTS
  bit           next_ld_en;
  logic [1:0]   next_ld_class;
  logic [7:0]   next_ld_addr;
  logic [191:0] next_ld_data;
  bit           next_start;
  bit           next_end;
  bit           next_mosaic;
  logic [9:0]   next_row_length;
  logic [9:0]   next_rows;
  logic [15:0]  next_step_x;
  logic [15:0]  next_step_y;
  logic [LANES-1:0] next_swap;
  logic [LANES-1:0] next_stray_swap;
  bit           next_rst_n;

  // RANDOM NUMBERS
  longint unsigned random_state;
  longint unsigned stray_state;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(next_random() % unsigned'(high - low + 1));
  endfunction

  // Stray swaps draw from a stream of their own, so that the runs' other stimulus stays as it was.
  function automatic int unsigned next_stray();
    stray_state = stray_state ^ (stray_state << 13);
    stray_state = stray_state ^ (stray_state >> 7);
    stray_state = stray_state ^ (stray_state << 17);
    return stray_state[47:16];
  endfunction

  task automatic fail(string message);
    if (!failed)
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    failed = 1'b1;
    $finish;
  endtask

  // LOADING
  task automatic load_vectors();
    string path;
    int base;
    for (int i = 0; i <= COEF_LIMIT; i++)
      coefs[i] = '1;
    for (int i = 0; i <= FRAME_LIMIT; i++)
      frames[i] = '1;
    for (int i = 0; i <= WORD_LIMIT; i++)
      words[i] = '1;

    path = {case_dir, "/engine_", case_name, ".coef.hex"};
    $readmemh(path, coefs);
    path = {case_dir, "/engine_", case_name, ".frame.hex"};
    $readmemh(path, frames);
    path = {case_dir, "/engine_", case_name, ".cw.hex"};
    $readmemh(path, words);

    if (coefs[0] == '1 || coefs[0] == 0 || coefs[0] > COEF_LIMIT - 1)
      fail($sformatf("coefficient file of case %s missing, empty or too long", case_name));
    if (frames[0] == '1 || frames[0] == 0 || frames[0] > FRAME_LIMIT - 1)
      fail($sformatf("frame file of case %s missing, empty or too long", case_name));
    if (words[0] == '1 || words[0] == 0 || words[0] > WORD_LIMIT - 1)
      fail($sformatf("word file of case %s missing, empty or too long", case_name));
    coef_count = int'(coefs[0]);
    frame_count = int'(frames[0]);
    word_count = int'(words[0]);
    if (coefs[coef_count][205:202] != 0 || coefs[coef_count + 1] != '1)
      fail("coefficient file does not hold exactly the number of records it states");
    if (frames[frame_count][60:57] != 0 || frames[frame_count + 1] != '1)
      fail("frame file does not hold exactly the number of records it states");
    if (words[word_count][123:120] != 0 || words[word_count + 1] != '1)
      fail("word file does not hold exactly the number of records it states");

    base = 0;
    for (int f = 0; f < frame_count; f++) begin
      logic [56:0] record;
      int row_length;
      int rows;
      record = frames[f + 1][56:0];
      if (frames[f + 1][60:57] != 0 || record[3:0] != 0)
        fail($sformatf("frame %0d has unused bits set", f));
      row_length = int'(record[55:46]);
      rows = int'(record[45:36]);
      if (row_length == 0 || rows == 0)
        fail($sformatf("frame %0d has no tiles", f));
      frame_mosaic[f] = record[56];
      frame_tiles[f] = (row_length + 7) / 8 * rows;
      frame_words[f] = record[56] ? 63 : 26;
      frame_base[f] = base;
      base += frame_tiles[f] * frame_words[f];
    end
    if (base != word_count)
      fail($sformatf("frames need %0d lane words but the word file holds %0d", base, word_count));
    for (int c = 1; c <= coef_count; c++) begin
      if (coefs[c][205:202] != 0)
        fail($sformatf("coefficient record %0d has unused bits set", c - 1));
    end
  endtask

  // GENERATED CASE
  // The random run draws its own grid and frames and interpolates them by the specification's formula, to reach
  // weight and coefficient combinations that the model's case leaves out.
  int node_entry [0:23][0:639];

  function automatic int interpolate(int frame_row_length, int step_x, int step_y, int tile, int entry);
    int tiles_per_row;
    int position_x;
    int position_y;
    int column;
    int row;
    int weight_x;
    int weight_y;
    longint total;
    tiles_per_row = (frame_row_length + 7) / 8;
    position_x = (tile % tiles_per_row) * step_x;
    position_y = (tile / tiles_per_row) * step_y;
    if (position_x >= 5 << 12) begin
      column = 4;
      weight_x = 256;
    end else begin
      column = position_x >> 12;
      weight_x = (position_x >> 4) & 255;
    end
    if (position_y >= 3 << 12) begin
      row = 2;
      weight_y = 256;
    end else begin
      row = position_y >> 12;
      weight_y = (position_y >> 4) & 255;
    end
    total = longint'(node_entry[row * 6 + column][entry]) * (256 - weight_x) * (256 - weight_y)
          + longint'(node_entry[row * 6 + column + 1][entry]) * weight_x * (256 - weight_y)
          + longint'(node_entry[(row + 1) * 6 + column][entry]) * (256 - weight_x) * weight_y
          + longint'(node_entry[(row + 1) * 6 + column + 1][entry]) * weight_x * weight_y;
    return int'((total + 32768) >>> 16);
  endfunction

  task automatic generate_vectors();
    int count;
    int base;
    for (int node = 0; node < 24; node++) begin
      for (int entry = 0; entry < 640; entry++) begin
        if (next_random() % 5 == 0)
          node_entry[node][entry] = next_random() % 2 == 0 ? -2048 : 2047;
        else
          node_entry[node][entry] = pick(0, 4095) - 2048;
      end
    end

    // Nodes 0, 1, 6 and 7 put every entry of the tile at weights (1, 1) within a few units of a rounding step.
    for (int entry = 0; entry < 640; entry++) begin
      node_entry[0][entry] = 0;
      node_entry[1][entry] = pick(0, 3800) - 1900;
      node_entry[6][entry] = 128 - node_entry[1][entry];
      node_entry[7][entry] = pick(120, 131);
    end

    // Nodes 8, 9, 14 and 15 do the same at weights (1, 3), where the low carry-save bits of the final sum
    // reach the rounding step. Node 15 is solved modulo 2^16 with 43691, the inverse of its weight 3.
    for (int entry = 0; entry < 640; entry++) begin
      longint partial;
      longint corner;
      do begin
        node_entry[8][entry] = pick(0, 4095) - 2048;
        node_entry[9][entry] = pick(0, 4095) - 2048;
        node_entry[14][entry] = pick(0, 4095) - 2048;
        partial = longint'(node_entry[8][entry]) * 255 * 253 + longint'(node_entry[9][entry]) * 253
                + longint'(node_entry[14][entry]) * 255 * 3;
        corner = ((longint'(pick(32764, 32771)) - partial) % 65536 + 65536) % 65536 * 43691 % 65536;
      end while (corner >= 2048 && corner < 65536 - 2048);
      node_entry[15][entry] = int'(corner < 2048 ? corner : corner - 65536);
    end

    // coefficient records
    count = 0;
    for (int node = 0; node < 24; node++) begin
      int row;
      int column;
      row = node / 6;
      column = node % 6;
      for (int word = 0; word < 40; word++) begin
        logic [191:0] data;
        for (int i = 0; i < 16; i++)
          data[12*i +: 12] = 12'(node_entry[node][16 * word + i]);
        count++;
        coefs[count] = {4'b0, 2'(column % 2 + 2 * (row % 2)), 8'((row / 2 * 3 + column / 2) * 40 + word), data};
      end
    end
    coefs[0] = 206'(count);
    coef_count = count;

    // frames and their lane words
    frame_count = pick(8, 12);
    frames[0] = 61'(frame_count);
    base = 0;
    for (int f = 0; f < frame_count; f++) begin
      bit mosaic;
      int row_length;
      int rows;
      int step_x;
      int step_y;
      int entries;
      mosaic = next_random() % 3 != 0;
      row_length = pick(1, 120);
      rows = pick(1, 8);
      step_x = next_random() % 6 == 0 ? pick(0, 65535) : pick(0, 5000);
      step_y = next_random() % 6 == 0 ? pick(0, 65535) : pick(0, 2000);
      if (f == 0) begin
        mosaic = 1'b1;
        row_length = 16;
        rows = 2;
        step_x = 16;
        step_y = 16;
      end
      // Tile 1 of row 1 lies on nodes 8, 9, 14 and 15
      if (f == 1) begin
        mosaic = 1'b1;
        row_length = 16;
        rows = 2;
        step_x = 2 * 4096 + 16;
        step_y = 4096 + 3 * 16;
      end
      frames[f + 1] = {4'b0, mosaic, 10'(row_length), 10'(rows), 16'(step_x), 16'(step_y), 4'b0};

      // A row length or row count of 0 is taken as 1
      if (f == 2) begin
        frames[f + 1][55:46] = '0;
        row_length = 1;
      end
      if (f == 3) begin
        frames[f + 1][45:36] = '0;
        rows = 1;
      end

      frame_mosaic[f] = mosaic;
      frame_tiles[f] = (row_length + 7) / 8 * rows;
      frame_words[f] = mosaic ? 63 : 26;
      frame_base[f] = base;
      entries = mosaic ? 625 : 256;
      for (int tile = 0; tile < frame_tiles[f]; tile++) begin
        for (int word = 0; word < frame_words[f]; word++) begin
          logic [119:0] value;
          value = '0;
          for (int m = 0; m < 10; m++) begin
            if (10 * word + m < entries)
              value[12*m +: 12] = 12'(interpolate(row_length, step_x, step_y, tile, 10 * word + m));
          end
          words[1 + base] = {4'b0, value};
          base++;
        end
      end
    end
    word_count = base;
    words[0] = 124'(base);
  endtask

  // DISPATCH PLAN
  // A cut frame ends after fewer tiles than its geometry gives, so the matrix after its last tile is never swapped.
  task automatic plan_frames();
    bit any_cut;
    any_cut = 1'b0;
    for (int f = 0; f < frame_count; f++) begin
      frame_sent[f] = frame_tiles[f];
      if (cut_run && f < frame_count - 1 && frame_tiles[f] > 1 && (next_random() % 2 == 0 || !any_cut)) begin
        frame_sent[f] = pick(1, frame_tiles[f] - 1);
        any_cut = 1'b1;
      end
    end
    if (cut_run && !any_cut)
      fail("the case has no frame of two tiles or more to cut");
  endtask

  // RESTART OF THE BENCH MODELS
  task automatic restart_models(bit load_again);
    coef_next = load_again ? 0 : coef_count;
    coef_gap = resets_done == 0 ? pick(1, 4) : 0;
    gather_state = load_again ? GATHER_LOAD : GATHER_FRAME;
    frame_now = 0;
    gather_gap = 0;
    start_cycle = -1;
    end_cycle = -1;
    end_at = -1;
    end_sent = 1'b0;
    idle_wait = 1'b0;
    start_early = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      lane_half[l] = 1'b1;
      lane_ready[l] = 1'b0;
      lane_ready_first[l] = 1'b0;
      lane_ready_matrix[l] = -1;
      lane_next[l] = 0;
      lane_delay[l] = 0;
      lane_last_swap[l] = -1000;
    end
    fourth_swap_cycle = -1;
    measure_open = 1'b0;
    matrix_count = 0;
    matrix_open = 1'b0;
    matrix_words_seen = 0;
    last_done_cycle = -1;
    due_frame = -1;
    due_tile = -1;
    due_after = -1;
  endtask

  // IDLE INPUTS
  // Inputs that no transfer qualifies carry random values, so that the engine is seen to ignore them.
  task automatic idle_inputs();
    next_ld_en = 1'b0;
    next_ld_class = 2'(next_random());
    next_ld_addr = 8'(next_random());
    next_ld_data = {next_random(), next_random(), next_random(), next_random(), next_random(), next_random()};
    next_start = 1'b0;
    next_end = 1'b0;
    next_mosaic = next_random() % 2 == 0;
    next_row_length = 10'(next_random());
    next_rows = 10'(next_random());
    next_step_x = 16'(next_random());
    next_step_y = 16'(next_random());
    next_swap = '0;
    next_stray_swap = '0;
  endtask

  // DECODER AND GATHERER
  task automatic run_gatherer();
    logic [56:0] record;
    case (gather_state)
      GATHER_LOAD: begin
        if (coef_next >= coef_count) begin
          gather_state = GATHER_GAP;
          gather_gap = stress ? pick(0, 20) : 0;
        end else if (coef_gap > 0) begin
          coef_gap--;
        end else if (last_idle) begin
          next_ld_en = 1'b1;
          {next_ld_class, next_ld_addr, next_ld_data} = coefs[coef_next + 1][201:0];
          // Before its reset the reload run fills the banks with inverted data, so that a lost write shows.
          if (reload_run && resets_done == 0)
            next_ld_data = ~next_ld_data;
          coef_next++;
          if (stress && next_random() % 4 == 0)
            coef_gap = pick(1, 6);
        end
      end
      GATHER_GAP: begin
        if (gather_gap > 0)
          gather_gap--;
        else
          gather_state = GATHER_FRAME;
      end
      default: ;
    endcase

    if (gather_state == GATHER_FRAME && start_cycle >= 0) begin
      // next frame
      if (end_sent && cycle >= end_cycle && (all_swapped(frame_now) || (start_early && any_swapped(frame_now)))
          && (!idle_wait || last_idle)) begin
        if (gather_gap > 0) begin
          gather_gap--;
        end else begin
          frame_now++;
          start_cycle = -1;
          if (frame_now == frame_count)
            gather_state = GATHER_DONE;
        end
      end
    end

    if (gather_state == GATHER_FRAME && frame_now < frame_count && start_cycle < 0) begin
      record = frames[frame_now + 1][56:0];
      next_start = 1'b1;
      {next_mosaic, next_row_length, next_rows, next_step_x, next_step_y} = record[56:4];
      start_cycle = cycle + 1;
      $display("frame %0d starts in cycle %0d", frame_now, start_cycle);

      // An idle engine with no matrix waiting for a swap starts every frame in the same state.
      measure_open = last_idle && !matrix_open && !any_ready();
      if (measure_open)
        measure_stray = stray_run && !measure_stray;
      end_cycle = -1;
      end_at = -1;
      end_sent = 1'b0;
      due_frame = frame_now;
      due_tile = 0;
      due_after = cycle + 1;
      return;
    end

    if (gather_state == GATHER_FRAME && start_cycle >= 0) begin
      // frame end
      if (!end_sent && end_at < 0 && matrix_count > 0 && matrix_frame[matrix_count - 1] == frame_now
          && matrix_tile[matrix_count - 1] == (frame_sent[frame_now] < frame_tiles[frame_now]
                                              ? frame_sent[frame_now] : frame_sent[frame_now] - 1)) begin
        if (back_to_back || workload)
          end_at = -2;
        else
          end_at = cycle + pick(0, 150);
      end
      if (!end_sent && end_at == -2 && all_swapped(frame_now))
        end_at = cycle;
      if (!end_sent && end_at >= 0 && cycle >= end_at) begin
        next_end = 1'b1;
        end_sent = 1'b1;
        end_cycle = cycle + 1;
        $display("frame %0d ends in cycle %0d after %0d of %0d tiles", frame_now, end_cycle, frame_sent[frame_now], frame_tiles[frame_now]);
        idle_wait = cut_run && frame_sent[frame_now] < frame_tiles[frame_now] && next_random() % 2 == 0;
        // The late run starts some frames before every lane has swapped to the last tile of the frame before.
        // The engine must wait for those swaps before it writes tile 0.
        start_early = late_run && frame_sent[frame_now] == frame_tiles[frame_now] && next_random() % 2 == 0;
        gather_gap = (back_to_back || workload) ? 0 : pick(0, 30);
        return;
      end
    end
  endtask

  function automatic bit all_swapped(int frame);
    int needed;
    needed = 0;
    for (int f = 0; f <= frame; f++)
      needed += frame_sent[f];
    for (int l = 0; l < LANES; l++) begin
      if (lane_next[l] < needed)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit any_ready();
    for (int l = 0; l < LANES; l++) begin
      if (lane_ready[l])
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit any_swapped(int frame);
    int needed;
    needed = 0;
    for (int f = 0; f <= frame; f++)
      needed += frame_sent[f];
    for (int l = 0; l < LANES; l++) begin
      if (lane_next[l] >= needed)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // LANES
  // Each lane swaps once per dispatched tile, after cw_done and a delay of its own.
  function automatic int dispatched_frame(int position);
    int rest;
    rest = position;
    for (int f = 0; f < frame_count; f++) begin
      if (rest < frame_sent[f])
        return f;
      rest -= frame_sent[f];
    end
    return -1;
  endfunction

  function automatic int dispatched_tile(int position);
    int rest;
    rest = position;
    for (int f = 0; f < frame_count; f++) begin
      if (rest < frame_sent[f])
        return rest;
      rest -= frame_sent[f];
    end
    return -1;
  endfunction

  task automatic run_lanes();
    int frame;
    int tile;
    int matrix;
    for (int l = 0; l < LANES; l++) begin
      if (!lane_ready[l])
        continue;
      if (lane_delay[l] > 0) begin
        lane_delay[l]--;
        continue;
      end
      frame = dispatched_frame(lane_next[l]);
      tile = dispatched_tile(lane_next[l]);
      if (frame < 0 || frame > frame_now || (frame == frame_now && start_cycle < 0))
        continue;
      if (tile == 0 && !lane_ready_first[l])
        continue;
      matrix = lane_ready_matrix[l];
      if (matrix_frame[matrix] != frame || matrix_tile[matrix] != tile)
        fail($sformatf("lane %0d expects frame %0d tile %0d but the ready matrix is frame %0d tile %0d",
                       l, frame, tile, matrix_frame[matrix], matrix_tile[matrix]));
      if (workload && cycle + 1 < lane_last_swap[l] + (frame_mosaic[frame] ? 126 : 52))
        continue;
      next_swap[l] = 1'b1;
    end
  endtask

  // STRAY SWAPS
  // A lane with no matrix to swap to pulses cw_swap, which the engine must ignore. Every other frame started
  // from idle takes them in its first four cycles, and tile 0 must follow cfg_start by the same count in all.
  task automatic stray_swaps();
    int target;
    bit window;
    target = cycle + 1;
    if (!stray_run || (measure_open && !measure_stray))
      return;
    // A swap in the cycle of cw_done would be one for the matrix just completed.
    if (matrix_open && matrix_words_seen >= frame_words[matrix_frame[matrix_count - 1]])
      return;

    window = measure_open && measure_stray && target >= start_cycle && target < start_cycle + 4;
    for (int l = 0; l < LANES; l++) begin
      if (!lane_ready[l] && !next_swap[l])
        next_stray_swap[l] = window ? next_stray() % 2 == 0 : next_stray() % 64 == 0;
    end
    // at least one in each cycle of the window
    for (int l = 0; l < LANES; l++) begin
      if (window && next_stray_swap == 0 && !lane_ready[l] && !next_swap[l])
        next_stray_swap[l] = 1'b1;
    end
    next_swap |= next_stray_swap;
  endtask

  // OBSERVING THE ENGINE
  task automatic observe();
    int frame;
    int tile;
    int word;
    logic [119:0] expected;

    // load idle
    if (start_cycle >= 0 && cycle >= start_cycle + 2 && (end_cycle < 0 || cycle <= end_cycle) && ld_idle)
      fail($sformatf("ld_idle high during the frame started in cycle %0d", start_cycle));
    if (ld_idle && matrix_open && matrix_words_seen < frame_words[matrix_frame[matrix_count - 1]])
      fail("ld_idle high while a matrix is being written");
    if (!ld_idle && !matrix_open && (start_cycle < 0 || (end_cycle >= 0 && cycle >= end_cycle))) begin
      if (cycle >= (end_cycle > last_done_cycle ? end_cycle : last_done_cycle) + IDLE_SLACK
          && cycle >= ignore_until + IDLE_SLACK)
        fail("ld_idle low after the frame ended and its last matrix was written");
    end

    // Completion is checked before a word of the same cycle because cw_done must follow the last word.
    if (cw_done) begin
      if (!matrix_open)
        fail("cw_done with no matrix written");
      frame = matrix_frame[matrix_count - 1];
      tile = matrix_tile[matrix_count - 1];
      if (matrix_words_seen != frame_words[frame])
        fail($sformatf("cw_done after %0d of %0d words of frame %0d tile %0d", matrix_words_seen, frame_words[frame], frame, tile));
      if (cw_first != (tile == 0))
        fail($sformatf("cw_first %0d on frame %0d tile %0d", cw_first, frame, tile));
      for (int l = 0; l < LANES; l++) begin
        if (lane_ready[l] && !abandoned(lane_ready_matrix[l]))
          fail($sformatf("cw_done before lane %0d swapped to the matrix before", l));
        lane_ready[l] = 1'b1;
        lane_ready_first[l] = cw_first;
        lane_ready_matrix[l] = matrix_count - 1;
        lane_delay[l] = lane_wait(l);
      end
      if (fourth_swap_cycle >= 0 && frame_mosaic[frame]) begin
        if (cycle - fourth_swap_cycle > matrix_cycles_max)
          matrix_cycles_max = cycle - fourth_swap_cycle;
        matrix_samples++;
      end
      fourth_swap_cycle = -1;
      matrix_open = 1'b0;
      last_done_cycle = cycle;
    end

    // words
    if (cw_en) begin
      if (!matrix_open) begin
        if (due_frame < 0 || cycle <= due_after)
          fail("cw_en with no matrix due");
        if (end_cycle >= 0 && due_frame == frame_now && cycle > end_cycle)
          fail("a matrix started after cfg_end");
        for (int l = 0; l < LANES; l++) begin
          if (lane_half[l] == cw_addr[6])
            fail($sformatf("write to half %0d, which lane %0d reads", cw_addr[6], l));
          if (lane_ready[l] && matrix_half[lane_ready_matrix[l]] == cw_addr[6] && !abandoned(lane_ready_matrix[l]))
            fail($sformatf("write to half %0d, which holds a matrix that lane %0d has still to swap to", cw_addr[6], l));
        end
        if (measure_open && due_frame == frame_now && due_tile == 0) begin
          $display("tile 0 of frame %0d after %0d cycles from idle, stray swaps %0d", due_frame, cycle - start_cycle, measure_stray);
          if (idle_latency >= 0 && cycle - start_cycle != idle_latency)
            fail($sformatf("tile 0 of frame %0d came %0d cycles after cfg_start, against %0d in an earlier frame started from idle (stray swaps %0d)",
                           due_frame, cycle - start_cycle, idle_latency, measure_stray));
          idle_latency = cycle - start_cycle;
          idle_frames[measure_stray]++;
          measure_open = 1'b0;
        end
        matrix_frame[matrix_count] = due_frame;
        matrix_tile[matrix_count] = due_tile;
        matrix_half[matrix_count] = cw_addr[6];
        matrix_count++;
        matrix_open = 1'b1;
        matrix_words_seen = 0;
        for (int w = 0; w < 64; w++)
          matrix_written[w] = 1'b0;
        due_frame = -1;
      end
      frame = matrix_frame[matrix_count - 1];
      tile = matrix_tile[matrix_count - 1];
      word = int'(cw_addr[5:0]);
      if (cw_addr[6] != matrix_half[matrix_count - 1])
        fail("cw_addr half changed within a matrix");
      if (word >= frame_words[frame])
        fail($sformatf("word %0d beyond the %0d of frame %0d", word, frame_words[frame], frame));
      if (matrix_written[word])
        fail($sformatf("word %0d of frame %0d tile %0d written twice", word, frame, tile));
      matrix_written[word] = 1'b1;
      matrix_words_seen++;
      expected = words[1 + frame_base[frame] + tile * frame_words[frame] + word][119:0];
      if (cw_data != expected && !(reload_run && resets_done == 0))
        fail($sformatf("frame %0d tile %0d word %0d: got %030h, expected %030h", frame, tile, word, cw_data, expected));
    end

    // next matrix due
    if (cw_done) begin
      frame = matrix_frame[matrix_count - 1];
      tile = matrix_tile[matrix_count - 1];
      if (tile + 1 < frame_tiles[frame] && tile < frame_sent[frame]) begin
        due_frame = frame;
        due_tile = tile + 1;
        due_after = 1 << 30;
      end
    end
  endtask

  function automatic bit abandoned(int matrix);
    return matrix_tile[matrix] >= frame_sent[matrix_frame[matrix]];
  endfunction

  function automatic int lane_wait(int lane);
    if (workload)
      return lane;
    if (back_to_back)
      return pick(0, 2);
    return next_random() % 8 == 0 ? pick(20, 300) : pick(0, 12);
  endfunction

  // swaps of this cycle
  task automatic apply_swaps();
    bit all_done;
    for (int l = 0; l < LANES; l++) begin
      if (next_swap[l] && !next_stray_swap[l]) begin
        lane_half[l] = matrix_half[lane_ready_matrix[l]];
        lane_ready[l] = 1'b0;
        lane_next[l]++;
        lane_last_swap[l] = cycle;
      end
    end
    if ((next_swap & ~next_stray_swap) != 0) begin
      all_done = 1'b1;
      for (int l = 1; l < LANES; l++) begin
        if (lane_next[l] != lane_next[0])
          all_done = 1'b0;
      end
      // fourth swap
      if (all_done && due_frame >= 0 && due_after == 1 << 30) begin
        due_after = cycle;
        fourth_swap_cycle = cycle;
      end
    end
  endtask

  // CYCLE
  always @(negedge core_clk) begin
    if (running && !failed) begin
      // inputs of this cycle
      core_rst_n <= next_rst_n;
      ld_en <= next_ld_en;
      ld_class <= next_ld_class;
      ld_addr <= next_ld_addr;
      ld_data <= next_ld_data;
      cfg_start <= next_start;
      cfg_end <= next_end;
      cfg_mosaic <= next_mosaic;
      cfg_row_length <= next_row_length;
      cfg_rows <= next_rows;
      cfg_step_x <= next_step_x;
      cfg_step_y <= next_step_y;
      cw_swap <= next_swap;

      // outputs of this cycle
      if (in_reset) begin
        if (cycle >= ignore_until && (cw_en || cw_done))
          fail("engine output active while in reset");
      end else if (cycle >= ignore_until) begin
        observe();
      end
      if (!in_reset)
        apply_swaps();

      // mid-matrix reset
      if (reset_run && resets_done == 0 && !in_reset && matrix_open
          && matrix_count - 1 == reset_matrix && matrix_words_seen == reset_word) begin
        in_reset = 1'b1;
        resets_done++;
        reset_left = pick(RESET_CYCLES, RESET_CYCLES + 20);
        ignore_until = cycle + RESET_SETTLE;
        next_rst_n = 1'b0;
        $display("reset at cycle %0d in frame %0d tile %0d after %0d words", cycle + 1,
                 matrix_frame[matrix_count - 1], matrix_tile[matrix_count - 1], matrix_words_seen);
      end
      last_idle = ld_idle;

      // inputs of the next cycle
      idle_inputs();
      if (in_reset) begin
        next_ld_en = last_idle && next_random() % 2 == 0;
        next_start = next_random() % 4 == 0;
        next_end = next_random() % 4 == 0;
        next_swap = 4'(next_random());
        reset_left--;
        if (reset_left == 0) begin
          in_reset = 1'b0;
          next_rst_n = 1'b1;
          idle_inputs();
          // The first cycle after the mid-matrix reset brings a bank write or a frame start.
          restart_models(resets_done == 0 || reload_run);
          ignore_until = cycle + 1;
        end
      end
      if (!in_reset) begin
        run_lanes();
        run_gatherer();
        stray_swaps();
      end

      // end of the run
      if (!in_reset && gather_state == GATHER_DONE && !matrix_open && finish_cycle < 0
          && (!reset_run || resets_done > 0))
        finish_cycle = cycle + 64;
      if (cycle == finish_cycle)
        finish_run();
      if (cycle > limit_cycle)
        fail($sformatf("watchdog: frame %0d of %0d, %0d matrices written", frame_now, frame_count, matrix_count));
      cycle++;
    end
  end

  int limit_cycle;

  task automatic finish_run();
    if (matrix_cycles_max > MATRIX_LIMIT)
      fail($sformatf("matrix took %0d cycles, above %0d", matrix_cycles_max, MATRIX_LIMIT));
    if (workload) begin
      if (matrix_samples == 0)
        fail("workload measured no matrix");
      $display("FIGURE matrix_cycles %0d", matrix_cycles_max);
    end
    $display("%0d frames, %0d matrices in %0d cycles; matrix_cycles %0d (%0d samples)",
             frame_count, matrix_count, cycle, matrix_cycles_max, matrix_samples);
    $display("tile 0 from idle after %0d cycles in %0d frames without stray swaps and %0d with", idle_latency,
             idle_frames[0], idle_frames[1]);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  endtask

  // START
  initial begin
    int seed;
    int total_tiles;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "swaps";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.88889;
    if (!$value$plusargs("case_dir=%s", case_dir))
      case_dir = "tests/cases";
    if (!$value$plusargs("case=%s", case_name))
      case_name = "grid";
    random_state = 64'hD1B5_4A32_D192_ED03 ^ longint'(seed);
    stray_state = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed);
    workload = test_name == "workload";
    stress = !workload;
    generated = test_name == "random";
    back_to_back = test_name == "b2b" || generated;
    cut_run = test_name == "cut";
    reload_run = test_name == "reload";
    late_run = test_name == "late";
    reset_run = test_name == "reset" || reload_run;
    stray_run = !workload;
    if (!(workload || test_name == "swaps" || late_run || back_to_back || cut_run || reset_run))
      fail({"unknown test ", test_name});
    $display("engine test %s, case %s, seed %0d, period %0.5f ns", test_name, case_name, seed, period_ns);
    if (generated)
      generate_vectors();
    else
      load_vectors();
    plan_frames();
    reset_word = pick(1, 25);
    reset_matrix = pick(0, frame_tiles[0] < 6 ? frame_tiles[0] - 1 : 5);

    matrix_cycles_max = 0;
    matrix_samples = 0;
    idle_latency = -1;
    measure_stray = next_stray() % 2 == 0;
    idle_frames[0] = 0;
    idle_frames[1] = 0;
    last_idle = 1'b0;
    restart_models(1'b1);
    idle_inputs();
    next_rst_n = 1'b0;
    in_reset = 1'b1;
    reset_left = RESET_CYCLES + pick(0, 8);
    ignore_until = RESET_SETTLE;
    total_tiles = 0;
    for (int f = 0; f < frame_count; f++)
      total_tiles += frame_tiles[f];
    limit_cycle = 5000 + coef_count * 8 + total_tiles * (stress ? 600 : 200);
    if (reset_run)
      limit_cycle *= 2;
    running = 1'b1;

    // clock
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

endmodule
