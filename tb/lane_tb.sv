// Self-checking testbench of the unmixing lane, playing the engine, the dispatcher and the merge.
module lane_tb;

  // SIZES
  localparam int CHAINS = 4;
  localparam int TOKEN_LIMIT = 16384;
  localparam int LINE_LIMIT = 131072;
  localparam int BAND_LIMIT = 524288;
  localparam int RESET_CYCLES = 23;   // 20 ns of core_clk, the shortest pulse the top's reset pipeline gives
  localparam int RESET_SETTLE = 5;    // outputs may finish a pipeline stage or two before the reset reaches them
  localparam int LATENCY_LIMIT = 71;
  localparam int SUPERPIXEL_LIMIT = 63;
  localparam int SMALL_SUPERPIXEL_LIMIT = 26;
  localparam int BUFFER_BANDS = 32;
  localparam int SLICES = 5;
  localparam int SLICE_BITS = 60;
  localparam int READS_5X5 = 63;      // reads of each matrix macro per superpixel
  localparam int READS_4X4 = 26;
  localparam int MATRIX_MACROS = 2;

  // DUT PORTS
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         sp_shift = 1'b0;
  logic         sp_load = 1'b0;
  logic [SLICE_BITS-1:0] sp_data = '0;
  logic         sp_first = 1'b0;
  logic         sp_frame = 1'b0;
  logic         sp_empty = 1'b0;
  logic         sp_taken;
  logic         cfg_mosaic = 1'b0;
  logic [3:0]   cfg_round = '0;
  logic         cw_en = 1'b0;
  logic [6:0]   cw_addr = '0;
  logic [119:0] cw_data = '0;
  logic         cw_done = 1'b0;
  logic         cw_first = 1'b0;
  logic         cw_swap;
  logic [15:0]  band_data;
  logic         band_valid;
  logic         band_last;
  logic         band_ready = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  mandolin_lane dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .sp_shift   (sp_shift),
    .sp_load    (sp_load),
    .sp_data    (sp_data),
    .sp_first   (sp_first),
    .sp_frame   (sp_frame),
    .sp_empty   (sp_empty),
    .sp_taken   (sp_taken),
    .cfg_mosaic (cfg_mosaic),
    .cfg_round  (cfg_round),
    .cw_en      (cw_en),
    .cw_addr    (cw_addr),
    .cw_data    (cw_data),
    .cw_done    (cw_done),
    .cw_first   (cw_first),
    .cw_swap    (cw_swap),
    .band_data  (band_data),
    .band_valid (band_valid),
    .band_last  (band_last),
    .band_ready (band_ready),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // VECTORS
  // Each record is held four bits wider than the file's so that the all-ones fill marks a missing line.
  logic [339:0] tokens [0:TOKEN_LIMIT];
  logic [123:0] lines [0:LINE_LIMIT];
  logic [20:0]  bands [0:BAND_LIMIT];
  int token_count;
  int line_count;
  int band_count;

  // TOKEN AND TILE TABLES
  int token_tile [0:TOKEN_LIMIT-1];
  int token_band_start [0:TOKEN_LIMIT-1];
  int token_size [0:TOKEN_LIMIT-1];
  int tile_token [0:TOKEN_LIMIT-1];
  int tile_matrix [0:TOKEN_LIMIT-1];
  int tile_words [0:TOKEN_LIMIT-1];
  logic tile_frame [0:TOKEN_LIMIT-1];
  int tile_count;

  // RUN OPTIONS
  string test_name;
  string case_dir;
  string case_name;
  real period_ns;
  bit workload;
  bit stress;
  bit holds;
  bit fill;
  bit stale;
  bit reset_run;

  // BENCH STATE
  int cycle = 0;
  bit failed = 1'b0;
  int limit_cycle = 0;
  bit running = 1'b0;
  bit in_reset = 1'b1;
  int reset_left = 0;
  int ignore_until = 0;
  int resets_done = 0;
  int reset_token = -1;
  int reset_after = 0;
  int reset_delay = 0;
  int reset_slices = 0;

  // dispatcher
  int next_token;
  bit credit;
  int slot_token;
  int load_gap;
  int send_token;
  int send_slice;
  int sent_slices;
  logic [299:0] send_pixels;
  int taken_count;
  int firsts_taken;
  int load_cycle [0:TOKEN_LIMIT-1];
  int take_cycle [0:TOKEN_LIMIT-1];
  int drain_token;

  // engine
  typedef enum int {ENG_WAIT, ENG_DELAY, ENG_WRITE, ENG_GAP, ENG_STALE_HOLD, ENG_FINISHED} engine_state_t;
  engine_state_t engine_state;
  int engine_tile;
  int engine_delay;
  bit engine_stale_pass;
  int stale_wait;
  int write_order [0:63];
  int write_total;
  int write_index;
  bit read_half;
  bit write_half;
  bit swap_pending;
  int swaps;
  int mismatch_cycles;
  int done_cycle [0:TOKEN_LIMIT-1];

  // merge
  int band_index;
  int band_token;
  bit last_ready;
  int hold_left;
  bit hold_level;
  bit fill_started;
  int fill_target;

  // figures
  int latency_max;
  int latency_samples;
  int latency_token;
  bit latency_clean;
  int interval_max;
  int interval_samples;
  int interval_small_max;
  int interval_small_samples;
  int previous_accept;
  int previous_accept_token;

  // matrix reads
  int unsigned reads_start;
  int reads_expected;

  // APPLIED INPUTS
  bit           next_shift;
  bit           next_load;
  logic [SLICE_BITS-1:0] next_data;
  bit           next_first;
  bit           next_frame;
  bit           next_empty;
  bit           next_mosaic;
  logic [3:0]   next_round;
  bit           next_cw_en;
  logic [6:0]   next_cw_addr;
  logic [119:0] next_cw_data;
  bit           next_done;
  bit           next_done_first;
  bit           next_ready;
  bit           next_rst_n;

  // RANDOM NUMBERS
  longint unsigned random_state;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(next_random() % unsigned'(high - low + 1));
  endfunction

  function automatic logic [119:0] random_word();
    logic [127:0] value;
    value = {next_random(), next_random(), next_random(), next_random()};
    return value[119:0];
  endfunction

  function automatic logic [299:0] random_pixels();
    logic [299:0] value;
    for (int i = 0; i < 10; i++)
      value[30*i +: 30] = 30'(next_random());
    return value;
  endfunction

  task automatic fail(string message);
    if (!failed)
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    failed = 1'b1;
    $finish;
  endtask

  function automatic logic [119:0] matrix_word(int matrix, int word);
    return lines[1 + matrix * 64 + word][119:0];
  endfunction

  // LOADING
  task automatic load_vectors();
    string path;
    int mosaic;
    int bands_so_far;
    for (int i = 0; i <= TOKEN_LIMIT; i++)
      tokens[i] = '1;
    for (int i = 0; i <= LINE_LIMIT; i++)
      lines[i] = '1;
    for (int i = 0; i <= BAND_LIMIT; i++)
      bands[i] = '1;

    path = {case_dir, "/lane_", case_name, ".tok.hex"};
    $readmemh(path, tokens);
    path = {case_dir, "/lane_", case_name, ".mat.hex"};
    $readmemh(path, lines);
    path = {case_dir, "/lane_", case_name, ".band.hex"};
    $readmemh(path, bands);

    if (tokens[0] == '1 || tokens[0] == 0 || tokens[0] > TOKEN_LIMIT - 1)
      fail($sformatf("token file of case %s missing, empty or too long", case_name));
    if (lines[0] == '1 || lines[0] == 0 || lines[0] > LINE_LIMIT - 1)
      fail($sformatf("matrix file of case %s missing, empty or too long", case_name));
    if (bands[0] == '1 || bands[0] > BAND_LIMIT - 1)
      fail($sformatf("band file of case %s missing or too long", case_name));
    token_count = int'(tokens[0]);
    line_count = int'(lines[0]);
    band_count = int'(bands[0]);
    if (tokens[token_count][339:336] != 0 || tokens[token_count + 1] != '1)
      fail("token file does not hold exactly the number of records it states");
    if (lines[line_count][123:120] != 0 || lines[line_count + 1] != '1 || line_count % 64 != 0)
      fail("matrix file does not hold whole matrices of 64 lines as it states");
    if ((band_count > 0 && bands[band_count][20:17] != 0) || bands[band_count + 1] != '1)
      fail("band file does not hold exactly the number of records it states");

    // tiles and band positions
    mosaic = 1;
    tile_count = 0;
    bands_so_far = 0;
    for (int t = 0; t < token_count; t++) begin
      logic [335:0] record;
      record = tokens[t + 1][335:0];
      if (record[335:320] != 0)
        fail($sformatf("token %0d has unused bits set", t));
      if (record[302])
        mosaic = int'(record[303]);
      if (t == 0 && !record[301])
        fail("the first token does not start a tile");
      if (record[301]) begin
        if (int'(record[319:308]) >= line_count / 64)
          fail($sformatf("token %0d names matrix %0d beyond the file", t, record[319:308]));
        tile_token[tile_count] = t;
        tile_matrix[tile_count] = int'(record[319:308]);
        tile_words[tile_count] = mosaic ? 63 : 26;
        tile_frame[tile_count] = record[302];
        tile_count++;
      end
      token_tile[t] = tile_count - 1;
      token_band_start[t] = bands_so_far;
      token_size[t] = record[300] ? 0 : (mosaic ? 25 : 16);
      bands_so_far += token_size[t];
    end
    for (int tile = 0; tile < tile_count; tile++) begin
      logic [119:0] last_word;
      for (int word = tile_words[tile]; word < 64; word++) begin
        if (matrix_word(tile_matrix[tile], word) != 0)
          fail($sformatf("matrix %0d has word %0d set beyond its mosaic", tile_matrix[tile], word));
      end
      last_word = matrix_word(tile_matrix[tile], tile_words[tile] - 1);
      if ((tile_words[tile] == 63 && last_word[119:60] != 0) || (tile_words[tile] == 26 && last_word[119:72] != 0))
        fail($sformatf("matrix %0d has entries set beyond its last one", tile_matrix[tile]));
    end
    if (bands_so_far != band_count)
      fail($sformatf("tokens need %0d bands but the band file holds %0d", bands_so_far, band_count));
    for (int b = 0; b < band_count; b++) begin
      if (bands[b + 1][20:17] != 0)
        fail($sformatf("band record %0d has unused bits set", b));
    end
  endtask

  // RESTART OF THE BENCH MODELS
  task automatic restart_models();
    next_token = 0;
    credit = 1'b1;
    slot_token = -1;
    load_gap = 0;
    send_token = -1;
    send_slice = 0;
    sent_slices = 0;
    taken_count = 0;
    firsts_taken = 0;
    for (int i = 0; i < TOKEN_LIMIT; i++) begin
      load_cycle[i] = -1;
      take_cycle[i] = -1;
      done_cycle[i] = -1;
    end
    engine_state = ENG_WAIT;
    engine_tile = 0;
    engine_delay = 0;
    engine_stale_pass = stale;
    stale_wait = 0;
    write_total = 0;
    write_index = 0;
    read_half = 1'b1;
    write_half = 1'b0;
    swap_pending = 1'b0;
    swaps = 0;
    mismatch_cycles = 0;
    band_index = 0;
    band_token = 0;
    latency_token = -1;
    latency_clean = 1'b0;
    previous_accept = -1;
    previous_accept_token = -1;
    hold_left = 0;
    hold_level = 1'b1;
    fill_started = 1'b0;
    fill_target = 7;
    reads_start = regfile_activity_pkg::reads;
    reads_expected = 0;
  endtask

  // IDLE INPUTS
  // Inputs that no transfer qualifies carry random values, so that the lane is seen to ignore them.
  task automatic idle_inputs();
    logic [299:0] noise;
    noise = random_pixels();
    next_shift = 1'b0;
    next_load = 1'b0;
    next_data = noise[SLICE_BITS-1:0];
    next_first = next_random() % 2 == 0;
    next_frame = next_random() % 2 == 0;
    next_empty = next_random() % 2 == 0;
    next_mosaic = next_random() % 2 == 0;
    next_round = 4'(next_random());
    next_cw_en = 1'b0;
    next_cw_addr = 7'(next_random());
    next_cw_data = random_word();
    next_done = 1'b0;
    next_done_first = next_random() % 2 == 0;
  endtask

  // ENGINE
  task automatic plan_matrix_writes(bit garbage);
    int words;
    int swap_with;
    int keep;
    words = tile_words[engine_tile];
    write_total = garbage ? 64 : words;
    for (int i = 0; i < write_total; i++)
      write_order[i] = i;
    if (stress) begin
      for (int i = write_total - 1; i > 0; i--) begin
        swap_with = pick(0, i);
        keep = write_order[i];
        write_order[i] = write_order[swap_with];
        write_order[swap_with] = keep;
      end
    end
    write_index = 0;
  endtask

  task automatic run_engine();
    int word;
    if (engine_state == ENG_WAIT && !swap_pending) begin
      if (engine_tile >= tile_count) begin
        engine_state = ENG_FINISHED;
      end else begin
        engine_delay = 0;
        if (stress && engine_tile > 0)
          engine_delay = next_random() % 4 == 0 ? pick(1, 300) : pick(0, 8);
        engine_state = ENG_DELAY;
      end
    end

    if (engine_state == ENG_DELAY) begin
      if (engine_delay > 0) begin
        engine_delay--;
      end else begin
        write_half = ~read_half;
        plan_matrix_writes(stress || (engine_stale_pass && tile_frame[engine_tile]));
        engine_state = ENG_WRITE;
      end
    end

    // The stale matrix stays ready while the frame's first token waits in the slot.
    if (engine_state == ENG_STALE_HOLD) begin
      if (load_cycle[tile_token[engine_tile]] >= 0 && cycle >= load_cycle[tile_token[engine_tile]] + stale_wait) begin
        engine_stale_pass = 1'b0;
        plan_matrix_writes(1'b0);
        engine_state = ENG_WRITE;
      end
    end

    if (engine_state == ENG_WRITE) begin
      if (!stress || write_index == 0 || next_random() % 5 != 0) begin
        word = write_order[write_index];
        next_cw_en = 1'b1;
        next_cw_addr = {write_half, 6'(word)};
        if (engine_stale_pass && tile_frame[engine_tile])
          next_cw_data = random_word();
        else if (word < tile_words[engine_tile])
          next_cw_data = matrix_word(tile_matrix[engine_tile], word);
        else
          next_cw_data = random_word();
        write_index++;
        if (write_index == write_total) begin
          engine_delay = stress ? pick(0, 3) : 0;
          engine_state = ENG_GAP;
        end
      end
    end else if (engine_state == ENG_GAP) begin
      if (engine_delay > 0) begin
        engine_delay--;
      end else if (engine_stale_pass && tile_frame[engine_tile]) begin
        next_done = 1'b1;
        next_done_first = 1'b0;
        stale_wait = pick(20, 120);
        engine_state = ENG_STALE_HOLD;
      end else begin
        next_done = 1'b1;
        next_done_first = tile_frame[engine_tile];
        done_cycle[engine_tile] = cycle + 1;
        swap_pending = 1'b1;
        engine_tile++;
        engine_stale_pass = stale;
        engine_state = ENG_WAIT;
      end
    end
  endtask

  // DISPATCHER
  // A token's slices go out in consecutive cycles once the credit is back, and the flags ride on the last one only.
  task automatic run_dispatcher();
    logic [335:0] record;
    int tile;
    int arrival;
    bit allowed;
    if (send_token < 0) begin
      if (!credit || next_token >= token_count)
        return;
      if (load_gap > 0) begin
        load_gap--;
        return;
      end
      record = tokens[next_token + 1][335:0];
      tile = token_tile[next_token];
      arrival = cycle + (record[300] ? 1 : SLICES);
      allowed = 1'b1;
      if (workload && (next_token == 0 || next_token == drain_token)) begin
        // These tokens wait for an idle lane with its matrix ready, which is where latency is measured.
        if (record[301] && (done_cycle[tile] < 0 || done_cycle[tile] + 3 > arrival))
          allowed = 1'b0;
        if (band_index != token_band_start[next_token])
          allowed = 1'b0;
      end
      if (!allowed)
        return;
      send_token = next_token;
      send_pixels = record[299:0];
      send_slice = record[300] ? SLICES - 1 : 0;
      sent_slices = 0;
      credit = 1'b0;
      next_token++;
    end

    // slice
    record = tokens[send_token + 1][335:0];
    tile = token_tile[send_token];
    next_shift = 1'b1;
    next_data = send_pixels[SLICE_BITS*send_slice +: SLICE_BITS];
    if (record[300] && stress)
      next_data = SLICE_BITS'(random_word());
    sent_slices++;
    if (send_slice < SLICES - 1) begin
      send_slice++;
      return;
    end

    // last slice
    next_load = 1'b1;
    next_empty = record[300];
    next_first = record[301];
    next_frame = record[302];
    next_mosaic = record[303];
    next_round = record[307:304];
    // Other tokens carry a random configuration because the lane samples it only with a frame's first token.
    if (!record[302] && stress) begin
      next_mosaic = next_random() % 2 == 0;
      next_round = 4'(next_random());
    end
    load_cycle[send_token] = cycle + 1;
    slot_token = send_token;

    // latency candidate
    if (latency_token < 0 && token_size[send_token] == 25 && band_index == token_band_start[send_token]
        && (!record[301] || (done_cycle[tile] >= 0 && done_cycle[tile] + 3 <= cycle + 1))) begin
      latency_token = send_token;
      latency_clean = 1'b1;
    end
    send_token = -1;
  endtask

  // MERGE
  function automatic int outstanding();
    int total;
    total = 0;
    for (int t = 0; t < next_token; t++) begin
      if (take_cycle[t] >= 0)
        total += token_size[t];
    end
    return total - band_index;
  endfunction

  task automatic run_merge();
    if (workload) begin
      next_ready = 1'b1;
    end else if (fill) begin
      // Drain to the last band that still lets the next superpixel start, then hold until all its bands are in.
      if (fill_started) begin
        hold_left = pick(75, 95);
        fill_started = 1'b0;
      end
      if (hold_left > 0) begin
        hold_left--;
        next_ready = 1'b0;
      end else begin
        next_ready = taken_count == token_count || outstanding() - int'(last_ready) > fill_target;
      end
    end else if (holds) begin
      if (hold_left == 0) begin
        hold_level = ~hold_level;
        hold_left = hold_level ? pick(1, 100) : pick(1, 200);
      end
      hold_left--;
      next_ready = hold_level;
    end else begin
      next_ready = next_random() % 10 < 7;
    end
  endtask

  // OBSERVING THE LANE
  task automatic observe();
    logic [20:0] expected;
    int tile;
    int token;

    // bands
    if (band_valid) begin
      if (!last_ready)
        fail("band_valid without band_ready in the cycle before");
      if (band_index >= band_count)
        fail($sformatf("band %0d after the last expected band", band_index));
      expected = bands[band_index + 1];
      while (band_token < token_count - 1
             && (token_size[band_token] == 0 || token_band_start[band_token] + token_size[band_token] <= band_index))
        band_token++;
      if (take_cycle[band_token] < 0)
        fail($sformatf("band of token %0d before the token was taken", band_token));
      if ({band_last, band_data} != expected[16:0])
        fail($sformatf("band %0d (token %0d, band %0d of it): got last %0d data %04h, expected last %0d data %04h",
                       band_index, band_token, band_index - token_band_start[band_token],
                       band_last, band_data, expected[16], expected[15:0]));
      if (band_token == latency_token && band_last) begin
        if (latency_clean) begin
          if (cycle - load_cycle[band_token] > latency_max)
            latency_max = cycle - load_cycle[band_token];
          latency_samples++;
        end
        latency_token = -1;
      end
      band_index++;
    end
    if (latency_token >= 0 && !last_ready && cycle > load_cycle[latency_token])
      latency_clean = 1'b0;

    // slot emptied
    if (sp_taken) begin
      if (slot_token < 0)
        fail("sp_taken without a token in the input slot");
      token = slot_token;
      take_cycle[token] = cycle;
      tile = token_tile[token];
      if (tokens[token + 1][301]) begin
        if (done_cycle[tile] < 0 || done_cycle[tile] >= cycle)
          fail($sformatf("first token %0d of tile %0d taken before its matrix was complete", token, tile));
        firsts_taken++;
      end
      if (workload && token_size[token] == 25 && previous_accept_token == token - 1 && token_size[token - 1] == 25
          && load_cycle[token] < previous_accept + 60
          && (!tokens[token + 1][301] || done_cycle[tile] <= previous_accept + 58)) begin
        if (cycle - previous_accept > interval_max)
          interval_max = cycle - previous_accept;
        interval_samples++;
      end
      if (workload && token_size[token] == 16 && previous_accept_token == token - 1 && token_size[token - 1] == 16
          && load_cycle[token] < previous_accept + 23
          && (!tokens[token + 1][301] || done_cycle[tile] <= previous_accept + 21)) begin
        if (cycle - previous_accept > interval_small_max)
          interval_small_max = cycle - previous_accept;
        interval_small_samples++;
      end
      previous_accept = cycle;
      previous_accept_token = token;
      if (token_size[token] == 25)
        reads_expected += MATRIX_MACROS * READS_5X5;
      else if (token_size[token] == 16)
        reads_expected += MATRIX_MACROS * READS_4X4;
      if (fill && token_size[token] > 0) begin
        int following;
        following = token + 1;
        while (following < token_count - 1 && token_size[following] == 0)
          following++;
        fill_started = 1'b1;
        fill_target = BUFFER_BANDS - (following < token_count ? token_size[following] : 25);
        if (next_random() % 4 == 0)
          fill_target = pick(0, fill_target);
      end
      slot_token = -1;
      credit = 1'b1;
      taken_count++;
      load_gap = 0;
      if (stress) begin
        case (next_random() % 6)
          3, 4: load_gap = pick(1, 4);
          5: load_gap = pick(5, 40);
          default: load_gap = 0;
        endcase
      end
    end

    // swaps
    if (cw_swap) begin
      if (!swap_pending)
        fail("cw_swap without a complete matrix to swap to");
      swap_pending = 1'b0;
      read_half = write_half;
      swaps++;
    end
    if (swaps != firsts_taken) begin
      mismatch_cycles++;
      if (mismatch_cycles > 2 || swaps > firsts_taken + 1 || firsts_taken > swaps + 1)
        fail($sformatf("%0d swaps for %0d first tokens taken", swaps, firsts_taken));
    end else begin
      mismatch_cycles = 0;
    end
  endtask

  // CYCLE
  always @(negedge core_clk) begin
    if (running && !failed) begin
      // inputs of this cycle
      core_rst_n <= next_rst_n;
      sp_shift <= next_shift;
      sp_load <= next_load;
      sp_data <= next_data;
      sp_first <= next_first;
      sp_frame <= next_frame;
      sp_empty <= next_empty;
      cfg_mosaic <= next_mosaic;
      cfg_round <= next_round;
      cw_en <= next_cw_en;
      cw_addr <= next_cw_addr;
      cw_data <= next_cw_data;
      cw_done <= next_done;
      cw_first <= next_done_first;
      band_ready <= next_ready;

      // outputs of this cycle
      if (in_reset) begin
        if (cycle >= ignore_until && (band_valid || sp_taken || cw_swap))
          fail("lane output active while in reset");
      end else if (cycle >= ignore_until) begin
        observe();
      end
      last_ready = next_ready;

      // inputs of the next cycle
      idle_inputs();
      if (in_reset) begin
        next_ready = next_random() % 2 == 0;
        next_shift = next_random() % 2 == 0;
        next_load = next_random() % 2 == 0;
        next_cw_en = next_random() % 2 == 0;
        next_done = next_random() % 4 == 0;
        reset_left--;
        if (reset_left == 0) begin
          in_reset = 1'b0;
          next_rst_n = 1'b1;
          next_shift = 1'b0;
          next_load = 1'b0;
          next_cw_en = 1'b0;
          next_done = 1'b0;
          restart_models();
        end
      end
      if (!in_reset) begin
        run_merge();
        run_engine();
        run_dispatcher();
        if (reset_run && resets_done == 0) begin
          if (reset_token < 0 && taken_count >= reset_after) begin
            reset_token = taken_count;
            reset_delay = pick(0, 70);
            reset_slices = pick(2, SLICES - 1);
          end
          // The reset waits for a token that is partly shifted in, unless no token is left to send.
          if (reset_token >= 0) begin
            if (reset_delay == 0 && ((send_token >= 0 && sent_slices >= reset_slices) || next_token >= token_count)) begin
              in_reset = 1'b1;
              resets_done++;
              reset_left = pick(RESET_CYCLES, RESET_CYCLES + 20);
              ignore_until = cycle + RESET_SETTLE;
              next_rst_n = 1'b0;
              $display("reset at cycle %0d after %0d tokens taken, %0d bands, %0d slices of token %0d sent",
                       cycle + 1, taken_count, band_index, send_token >= 0 ? sent_slices : 0, send_token);
            end else if (reset_delay > 0) begin
              reset_delay--;
            end
          end
        end
      end

      // end of the run
      if (!in_reset && taken_count == token_count && band_index == band_count && engine_state == ENG_FINISHED
          && (!reset_run || resets_done > 0)) begin
        if (limit_cycle > cycle + 64)
          limit_cycle = cycle + 64;
      end
      if (cycle == limit_cycle) begin
        if (taken_count != token_count || band_index != band_count || engine_state != ENG_FINISHED)
          fail($sformatf("watchdog: %0d of %0d tokens taken, %0d of %0d bands, engine at tile %0d of %0d",
                         taken_count, token_count, band_index, band_count, engine_tile, tile_count));
        finish_run();
      end
      cycle++;
    end
  end

  task automatic finish_run();
    int reads;
    if (swaps != tile_count)
      fail($sformatf("%0d swaps for %0d tiles", swaps, tile_count));

    // Reads in idle or stalled cycles reach no port, so the macro model counts them
    reads = int'(regfile_activity_pkg::reads - reads_start);
    if (reads != reads_expected)
      fail($sformatf("%0d matrix macro reads since the last reset, %0d expected for the superpixels taken", reads, reads_expected));
    else
      $display("%0d matrix macro reads, as the superpixels taken give", reads);

    if (latency_max > LATENCY_LIMIT)
      fail($sformatf("latency %0d cycles, above %0d", latency_max, LATENCY_LIMIT));
    if (interval_max > SUPERPIXEL_LIMIT)
      fail($sformatf("%0d cycles per 5x5 superpixel, above %0d", interval_max, SUPERPIXEL_LIMIT));
    if (interval_small_max > SMALL_SUPERPIXEL_LIMIT)
      fail($sformatf("%0d cycles per 4x4 superpixel, above %0d", interval_small_max, SMALL_SUPERPIXEL_LIMIT));
    if (workload) begin
      if (latency_samples == 0 || interval_samples == 0)
        fail("workload measured no latency or no back-to-back superpixels");
      $display("FIGURE superpixel_cycles %0d", interval_max);
      $display("FIGURE latency_cycles %0d", latency_max);
      if (interval_small_samples > 0)
        $display("FIGURE superpixel_cycles_4x4 %0d", interval_small_max);
    end
    $display("%0d tokens, %0d tiles, %0d bands in %0d cycles; latency %0d (%0d samples), superpixel %0d (%0d samples)",
             token_count, tile_count, band_count, cycle, latency_max, latency_samples, interval_max, interval_samples);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  endtask

  // START
  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "basic";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.88889;
    if (!$value$plusargs("case_dir=%s", case_dir))
      case_dir = "tests/cases";
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed);
    workload = test_name == "workload";
    stress = test_name != "workload";
    holds = test_name == "holds";
    fill = test_name == "fill";
    stale = test_name == "stale";
    reset_run = test_name == "reset";
    if (!$value$plusargs("case=%s", case_name))
      case_name = workload ? "b2b" : "basic";
    if (!(workload || test_name == "basic" || holds || fill || stale || reset_run))
      fail({"unknown test ", test_name});
    $display("lane test %s, case %s, seed %0d, period %0.5f ns", test_name, case_name, seed, period_ns);
    load_vectors();

    latency_max = 0;
    latency_samples = 0;
    interval_max = 0;
    interval_samples = 0;
    interval_small_max = 0;
    interval_small_samples = 0;
    drain_token = -1;
    for (int t = token_count / 2; t < token_count && workload && drain_token < 0; t++) begin
      if (token_size[t] == 25 && !tokens[t + 1][301])
        drain_token = t;
    end
    reset_after = pick(1, token_count / 2 + 1);
    last_ready = 1'b0;
    restart_models();
    idle_inputs();
    next_ready = 1'b0;
    next_rst_n = 1'b0;
    in_reset = 1'b1;
    reset_left = RESET_CYCLES + pick(0, 8);
    ignore_until = RESET_SETTLE;
    limit_cycle = 2000 + token_count * 300 + tile_count * 200;
    if (stress)
      limit_cycle += tile_count * 400;
    running = 1'b1;

    // clock
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

endmodule
