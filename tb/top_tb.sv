`timescale 1ns / 1ps

// Self-checking testbench of mandolin_top against the reference model's vectors.
module top_tb;

  import mandolin_pkg::*;

  // SIZES
  localparam int IN_LIMIT = 131072;
  localparam int OUT_LIMIT = 131072;
  localparam int CUT_LIMIT = 16384;
  localparam int FRAME_LIMIT = 256;
  localparam real PIX_PERIOD = 5.0;
  localparam longint PIX_PERIOD_PS = 5000;
  localparam real PIX_DRIVE = 0.3;
  localparam real CORE_DRIVE = 0.1;
  localparam real RESET_NS = 20.0;          // minimum reset length, 4 pix_clk cycles
  localparam int PIX_RESET_EDGES = 1;       // s_axis_tready low from this pix_clk edge of a reset
  localparam int TEST_RESET_EDGES = 4;      // the same in test mode
  localparam real ASSERT_SAMPLE = 0.05;     // s_axis_tready must be low this long after a reset is asserted
  localparam int CORE_RESET_EDGES = 6;      // m_axis_tvalid low from this core_clk edge of a reset
  localparam int SETTLE_EDGES = 2;          // edges after a release that still count as reset
  localparam int QUIET_CYCLES = 800;
  localparam longint WATCHDOG_PS = 20000000;
  localparam int TILE_HOLD_MAX = 200;
  localparam real SWEEP_START = 0.173;
  localparam real SWEEP_STEP = 0.83;
  localparam int SWEEP_POINTS = 12;
  localparam int HOLD_PHASES = 10;          // assertion points over one pix_clk period
  localparam int HOLD_FIRST = 4;            // beat past which the first of them falls
  localparam int HOLD_STEP = 7;
  localparam int HOLD_TAIL = 12;            // beats sent past the one taken before the assertion
  localparam int PACKET_CYCLES = 9;         // decoder time of a coefficient packet past its data beats
  localparam int WAIT_STALLS = 16;          // refused pix_clk edges before a held output is released
  localparam int READS_5X5 = 63;            // reads of each matrix macro per superpixel
  localparam int READS_4X4 = 26;
  localparam int MATRIX_MACROS = 2;         // per lane

  // STIMULUS MODES
  localparam int GAP_NONE = 0;
  localparam int GAP_RANDOM = 1;
  localparam int GAP_BLANK = 2;
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_TILES = 2;

  // DUT PORTS
  logic                  core_clk;
  logic                  core_rst_n;
  logic                  pix_clk;
  logic                  pix_rst_n;
  logic [95:0]           s_axis_tdata;
  logic [1:0]            s_axis_tuser;
  logic                  s_axis_tlast;
  logic                  s_axis_tvalid;
  logic                  s_axis_tready;
  logic [127:0]          m_axis_tdata;
  logic [2:0]            m_axis_tuser;
  logic                  m_axis_tlast;
  logic                  m_axis_tvalid;
  logic                  m_axis_tready;
  logic                  scan_en;
  logic                  test_mode;
  logic [TOP_CHAINS-1:0] scan_in;
  logic [TOP_CHAINS-1:0] scan_out;

  mandolin_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .pix_clk       (pix_clk),
    .pix_rst_n     (pix_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // VECTORS
  // Each record is held four bits wider than the file's so that the all-ones fill marks a missing line.
  logic [102:0] in_beats [0:IN_LIMIT];
  logic [135:0] out_beats [0:OUT_LIMIT];
  logic [135:0] cut_beats [0:CUT_LIMIT];
  logic [35:0]  cut_index [0:CUT_LIMIT];
  logic         hold_flag [0:OUT_LIMIT];
  int in_count;
  int out_count;
  int cut_count;
  int cut_beat_count;
  logic frame_mosaic [0:FRAME_LIMIT-1];   // 1 for 5x5, from the configuration pending at each start of frame
  int frame_total;

  // FRAME LAYOUT OF THE RESET CASES
  int a_first;          // first input beat of frame A
  int a_count;
  int b_first;
  int b_count;
  int b_out_first;      // first output beat of frame B
  int b_out_count;
  int packet_offset;    // packet behind frame A, counted from a_first
  int packet_count;

  // RUN SETTINGS
  string test_name;
  string case_name;
  int seed;
  int iterations;
  int test_mode_level;
  real core_period;
  real pix_phase;

  // RANDOM STREAMS
  logic [63:0] control_random;
  logic [63:0] source_random;
  logic [63:0] sink_random;

  function automatic int unsigned advance(ref logic [63:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state[40:9];
  endfunction

  function automatic int below(ref logic [63:0] state, input int limit);
    return int'(advance(state) % limit);
  endfunction

  // FAILURE
  logic failed;

  // The caller stops here, because Verilator completes the time step after $finish
  task automatic fail(input string message);
    if (!failed)
      $display("BENCH FAIL %s: %s (at %0.3f ns)", test_name, message, $realtime);
    failed = 1'b1;
    $finish;
    forever
      @(posedge core_clk);
  endtask

  // VECTOR FILES
  task automatic load_inputs(input string path);
    logic pending_mosaic;
    for (int index = 0; index <= IN_LIMIT; index++)
      in_beats[index] = '1;
    $readmemh(path, in_beats);
    in_count = int'(in_beats[0]);
    if (in_beats[0][102:99] != 0 || in_count < 1 || in_count >= IN_LIMIT)
      fail($sformatf("%s has no valid record count", path));
    for (int index = 1; index <= in_count; index++)
      if (in_beats[index][102:99] != 0)
        fail($sformatf("%s ends at record %0d of %0d", path, index - 1, in_count));
    if (in_beats[in_count + 1][102:99] != 4'hf)
      fail($sformatf("%s holds more than %0d records", path, in_count));

    // mosaic of each frame
    pending_mosaic = 1'b1;
    frame_total = 0;
    for (int index = 1; index <= in_count; index++) begin
      if (in_beats[index][98:97] == 2'b11 && in_beats[index][3:0] == 4'd0)
        pending_mosaic = in_beats[index][4];
      if (in_beats[index][98:97] == 2'b01) begin
        if (frame_total == FRAME_LIMIT)
          fail($sformatf("%s holds more than %0d frames", path, FRAME_LIMIT));
        frame_mosaic[frame_total] = pending_mosaic;
        frame_total++;
      end
    end
  endtask

  task automatic load_outputs(input string path);
    for (int index = 0; index <= OUT_LIMIT; index++)
      out_beats[index] = '1;
    $readmemh(path, out_beats);
    out_count = int'(out_beats[0]);
    if (out_beats[0][135:132] != 0 || out_count < 1 || out_count >= OUT_LIMIT)
      fail($sformatf("%s has no valid record count", path));
    for (int index = 1; index <= out_count; index++)
      if (out_beats[index][135:132] != 0)
        fail($sformatf("%s ends at record %0d of %0d", path, index - 1, out_count));
    if (out_beats[out_count + 1][135:132] != 4'hf)
      fail($sformatf("%s holds more than %0d records", path, out_count));
  endtask

  task automatic load_cuts(input string beats_path, input string index_path);
    for (int index = 0; index <= CUT_LIMIT; index++) begin
      cut_beats[index] = '1;
      cut_index[index] = '1;
    end
    $readmemh(beats_path, cut_beats);
    $readmemh(index_path, cut_index);
    cut_beat_count = int'(cut_beats[0]);
    cut_count = int'(cut_index[0]);
    if (cut_beats[0][135:132] != 0 || cut_beat_count >= CUT_LIMIT)
      fail($sformatf("%s has no valid record count", beats_path));
    if (cut_index[0][35:32] != 0 || cut_count < 1 || cut_count >= CUT_LIMIT)
      fail($sformatf("%s has no valid record count", index_path));
    for (int index = 1; index <= cut_beat_count; index++)
      if (cut_beats[index][135:132] != 0)
        fail($sformatf("%s ends at record %0d of %0d", beats_path, index - 1, cut_beat_count));
    for (int index = 1; index <= cut_count; index++)
      if (cut_index[index][35:32] != 0 || int'(cut_index[index][31:16]) + int'(cut_index[index][15:0]) > cut_beat_count)
        fail($sformatf("%s record %0d is missing or points beyond the cut beats", index_path, index));
    if (cut_beats[cut_beat_count + 1][135:132] != 4'hf || cut_index[cut_count + 1][35:32] != 4'hf)
      fail($sformatf("%s or %s holds extra records", beats_path, index_path));
  endtask

  // Frames A and B of a reset case are its last two starts of frame
  task automatic find_frames();
    int starts;
    starts = 0;
    for (int index = 1; index <= in_count; index++)
      if (in_beats[index][98:97] == 2'b01) begin
        starts++;
        a_first = b_first;
        b_first = index;
      end
    if (starts < 2)
      fail($sformatf("%s holds %0d frames, a reset case needs two", case_name, starts));
    a_count = b_first - a_first;
    b_count = in_count + 1 - b_first;

    packet_offset = -1;
    for (int index = b_first - 1; index >= a_first; index--)
      if (in_beats[index][98:97] == 2'b11)
        packet_offset = index - a_first;
    if (packet_offset < 0)
      fail($sformatf("%s has no packet between frames A and B", case_name));
    packet_count = a_count - packet_offset;

    starts = 0;
    for (int index = 1; index <= out_count; index++)
      if (out_beats[index][129]) begin
        starts++;
        b_out_first = index;
      end
    if (starts < 2)
      fail($sformatf("%s gives %0d output frames, a reset case needs two", case_name, starts));
    b_out_count = out_count + 1 - b_out_first;
    if (cut_count != a_count + 1)
      fail($sformatf("%s lists %0d cuts for a frame A of %0d beats", case_name, cut_count, a_count));
  endtask

  // Output beats of a tile's second superpixel, from the mosaic that each frame gets
  task automatic find_tiles();
    int frame;
    int row_beat;
    int superpixel;
    int held;

    frame = -1;
    row_beat = 0;
    held = 0;
    for (int index = 1; index <= out_count; index++) begin
      if (out_beats[index][129]) begin
        frame++;
        row_beat = 0;
      end
      if (frame < 0 || frame >= frame_total)
        fail($sformatf("output beat %0d lies outside the %0d input frames", index, frame_total));
      superpixel = row_beat / (frame_mosaic[frame] ? 4 : 2);
      hold_flag[index] = (superpixel % TILE_SUPERPIXELS == 1);
      held += int'(hold_flag[index]);
      row_beat = out_beats[index][128] ? 0 : row_beat + 1;
    end
    if (frame + 1 != frame_total)
      fail($sformatf("the expected output has %0d frames, the input %0d", frame + 1, frame_total));
    if (held == 0)
      fail("no tile has a second superpixel to hold");
  endtask

  // SHORT PACKETS
  // Frames of one beat behind one, one and two short coefficient packets. The output of the frame ahead
  // of them is held until all of them wait in the FIFO, so that their spacing at the output is set by
  // the decoder alone.
  int     wait_frame;             // output frame held until the release, -1 for none
  int     wait_last;              // stream position to be on offer before the release
  int     wait_phase;             // 0 off, 1 armed, 2 holding, 3 measuring, 4 done
  int     wait_stalls;
  int     frames_out;
  longint core_cycles;
  longint wait_starts [0:2];
  logic   wait_release;

  task automatic find_waits();
    int   frames;
    int   packets;
    int   packets_before [0:FRAME_LIMIT-1];
    int   start [0:FRAME_LIMIT-1];
    logic one_beat [0:FRAME_LIMIT-1];

    frames = 0;
    packets = 0;
    for (int index = 1; index <= in_count; index++) begin
      if (in_beats[index][98:97] == 2'b11 && in_beats[index][3:0] == 4'd1)
        packets++;
      if (in_beats[index][98:97] == 2'b01) begin
        if (frames == FRAME_LIMIT)
          fail("too many frames for the packet plan");
        packets_before[frames] = packets;
        start[frames] = index;
        one_beat[frames] = (index < in_count) && (in_beats[index + 1][98] || in_beats[index + 1][98:97] == 2'b01);
        packets = 0;
        frames++;
      end
    end

    wait_frame = -1;
    wait_phase = 0;
    frames_out = 0;
    for (int frame = 1; frame + 2 < frames && wait_frame < 0; frame++)
      if (one_beat[frame] && one_beat[frame + 1] && one_beat[frame + 2] && packets_before[frame] == 1 &&
          packets_before[frame + 1] == 1 && packets_before[frame + 2] == 2) begin
        wait_frame = frame - 1;
        wait_last = start[frame + 2] + 1;
        wait_phase = 1;
      end
  endtask

  task automatic check_waits();
    longint first_gap;
    longint second_gap;
    if (wait_frame < 0)
      return;
    if (wait_phase != 4)
      fail($sformatf("the frames behind short packets were not all measured (phase %0d)", wait_phase));
    first_gap = wait_starts[1] - wait_starts[0];
    second_gap = wait_starts[2] - wait_starts[1];
    $display("frames behind short packets start %0d and %0d cycles apart", first_gap, second_gap);
    if (second_gap - first_gap != PACKET_CYCLES + 1)
      fail($sformatf("a second short coefficient packet took %0d cycles, not %0d", second_gap - first_gap, PACKET_CYCLES + 1));
  endtask

  // RESET WATCH
  int pix_reset_edges;
  int pix_release_edges;
  int core_reset_edges;
  int core_release_edges;
  logic source_ready_expected;
  logic reset_sweep;        // the handshake sweep counts the faults below instead of failing at once
  int reset_handshakes;     // s_axis transfers from the assertion of the last reset to its release
  int reset_ready_edges;    // pix_clk edges of that reset with s_axis_tready high
  logic reset_ready_late;   // s_axis_tready still high ASSERT_SAMPLE after the assertion
  int release_take_edge;    // pix_clk edge after the release that took the first beat, 0 for none yet

  // SOURCE
  int offer_index;          // beat on offer, counted from the first of the current stream
  logic source_idle;
  logic source_finish;      // the sensor ends the stream once the beat on offer is taken

  // Inputs change a fixed time after the sampling edge, since Verilator can show a value
  // written at an edge to the design's flops at that same edge
  task automatic drive_beat(input logic [98:0] beat);
    s_axis_tuser = beat[98:97];
    s_axis_tlast = beat[96];
    s_axis_tdata = beat[95:0];
    s_axis_tvalid = 1'b1;
  endtask

  task automatic drive_idle();
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 2'(advance(source_random));
    s_axis_tlast = 1'(advance(source_random));
    s_axis_tdata = {advance(source_random), advance(source_random), advance(source_random)};
  endtask

  function automatic int gap_before(input int mode, input logic [98:0] beat, input int position);
    if (mode == GAP_RANDOM && below(source_random, 6) == 0)
      return 1 + below(source_random, 4);
    if (mode == GAP_BLANK && position > 0 && beat[97])
      return 4 + below(source_random, 21);
    return 0;
  endfunction

  task automatic send(input int first, input int count, input int mode);
    int gap;
    logic [98:0] beat;

    source_idle = 1'b0;
    if ($realtime == last_pix_edge)
      #(PIX_DRIVE);
    for (int position = 0; position < count; position++) begin
      beat = in_beats[first + position][98:0];

      gap = gap_before(mode, beat, position);
      if (gap > 0)
        drive_idle();
      repeat (gap) begin
        @(posedge pix_clk);
        #(PIX_DRIVE);
      end

      // A beat on offer at a reset stays on offer until the block takes it after the release
      drive_beat(beat);
      offer_index = position;
      do
        @(posedge pix_clk);
      while (!s_axis_tready);
      #(PIX_DRIVE);
      if (source_finish)
        break;
    end
    drive_idle();
    source_idle = 1'b1;
  endtask

  // PIXEL RATE
  longint frame_first_ps;
  longint frame_last_ps;
  longint frame_beats;
  logic   frame_open;
  longint lowest_rate;
  int     frames_measured;
  longint stall_beats;
  longint last_progress_ps;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  task automatic close_frame();
    longint rate;
    if (frame_open && frame_beats > 0) begin
      rate = frame_beats * BEAT_PIXELS * 1000000 / (frame_last_ps - frame_first_ps + PIX_PERIOD_PS);
      if (frames_measured == 0 || rate < lowest_rate)
        lowest_rate = rate;
      frames_measured++;
    end
    frame_open = 1'b0;
  endtask

  // PIX_CLK MONITOR
  realtime last_pix_edge;

  always @(posedge pix_clk) begin
    last_pix_edge = $realtime;
    if (!pix_rst_n || !core_rst_n) begin
      pix_reset_edges = pix_reset_edges + 1;
      pix_release_edges = 0;
      if (pix_reset_edges >= (test_mode ? TEST_RESET_EDGES : PIX_RESET_EDGES) && s_axis_tready) begin
        reset_ready_edges = reset_ready_edges + 1;
        if (s_axis_tvalid)
          reset_handshakes = reset_handshakes + 1;
        if (!reset_sweep)
          fail($sformatf("s_axis_tready high at pix_clk edge %0d of a reset%s", pix_reset_edges,
                         s_axis_tvalid ? ", a beat taken" : ""));
      end
    end else begin
      pix_reset_edges = 0;
      if (pix_release_edges < 1000)
        pix_release_edges = pix_release_edges + 1;
      if (s_axis_tvalid && s_axis_tready && release_take_edge == 0)
        release_take_edge = pix_release_edges;
      if (pix_release_edges <= SETTLE_EDGES && s_axis_tready)
        fail($sformatf("s_axis_tready high at pix_clk edge %0d after a reset", pix_release_edges));
      if (source_ready_expected && !s_axis_tready)
        fail("s_axis_tready low while the block is idle");

      if (s_axis_tvalid && !s_axis_tready && !s_axis_tuser[1])
        stall_beats = stall_beats + 1;

      if (s_axis_tvalid && s_axis_tready) begin
        last_progress_ps = now_ps();
        if (s_axis_tuser[1] || s_axis_tuser == 2'b01)
          close_frame();
        if (s_axis_tuser == 2'b01) begin
          frame_open = 1'b1;
          frame_first_ps = now_ps();
          frame_beats = 0;
        end
        if (frame_open && !s_axis_tuser[1]) begin
          frame_beats = frame_beats + 1;
          frame_last_ps = now_ps();
        end
      end
    end

    if (now_ps() - last_progress_ps > WATCHDOG_PS)
      fail($sformatf("no beat in or out for %0d us", WATCHDOG_PS / 1000000));
  end

  // SINK
  int   ready_mode;
  logic sink_enabled;
  int   expect_first;       // first expected output beat
  int   expect_count;
  int   taken;              // beats taken since the expectation started
  logic expect_done;
  logic cut_mode;
  int   cut_taken;          // beats of frame A that the completed cut holds
  logic cut_alive [0:CUT_LIMIT];
  logic ready_next;
  int   holds;
  int   ready_hold;
  int   held_for;
  logic [131:0] held_beat;
  logic held_valid;

  task automatic expect_stream(input int first, input int count);
    cut_mode = 1'b0;
    expect_first = first;
    expect_count = count;
    taken = 0;
    expect_done = (count == 0);
    held_for = -1;
  endtask

  task automatic expect_cuts();
    for (int cut = 1; cut <= cut_count; cut++)
      cut_alive[cut] = 1'b1;
    cut_mode = 1'b1;
    expect_first = b_out_first;
    expect_count = b_out_count;
    taken = 0;
    expect_done = 1'b0;
  endtask

  task automatic take_plain(input logic [131:0] beat);
    logic [131:0] expected;
    if (taken >= expect_count)
      fail($sformatf("extra output beat %h after the %0d expected", beat, expect_count));
    expected = out_beats[expect_first + taken][131:0];
    if (beat !== expected)
      fail($sformatf("output beat %0d: expected tuser %b tlast %b tdata %h, got tuser %b tlast %b tdata %h",
                     expect_first + taken - 1, expected[131:129], expected[128], expected[127:0],
                     beat[131:129], beat[128], beat[127:0]));
    taken++;
    expect_done = (taken == expect_count);
  endtask

  // After a pix_clk reset the output is one cut of frame A followed by the whole of frame B
  task automatic take_cut(input logic [131:0] beat);
    int length;
    int offset;
    logic [131:0] expected;
    logic matched;
    logic complete;

    matched = 1'b0;
    complete = 1'b0;
    for (int cut = 1; cut <= cut_count; cut++) begin
      if (!cut_alive[cut])
        continue;
      offset = int'(cut_index[cut][31:16]);
      length = int'(cut_index[cut][15:0]);
      if (taken < length)
        expected = cut_beats[1 + offset + taken][131:0];
      else if (taken - length < expect_count)
        expected = out_beats[expect_first + taken - length][131:0];
      else
        expected = ~beat;
      cut_alive[cut] = (beat === expected);
      matched |= cut_alive[cut];
      if (cut_alive[cut] && taken + 1 == length + expect_count) begin
        complete = 1'b1;
        cut_taken = cut - 1;
      end
    end
    if (!matched)
      fail($sformatf("output beat %0d after the pix_clk reset (tuser %b tlast %b tdata %h) fits no cut of frame A",
                     taken, beat[131:129], beat[128], beat[127:0]));
    taken++;
    expect_done = complete;
  endtask

  // CORE_CLK MONITOR AND SINK
  always @(posedge core_clk) begin
    logic in_reset;
    logic took;

    if (!core_rst_n) begin
      core_reset_edges = core_reset_edges + 1;
      core_release_edges = 0;
    end else begin
      core_reset_edges = 0;
      if (core_release_edges < 1000)
        core_release_edges = core_release_edges + 1;
    end
    in_reset = (!core_rst_n && core_reset_edges >= CORE_RESET_EDGES) || (core_rst_n && core_release_edges <= SETTLE_EDGES);

    // Stream rules
    if (in_reset && m_axis_tvalid)
      fail("m_axis_tvalid high while the core is in reset");
    if (core_rst_n && core_release_edges > SETTLE_EDGES && held_valid) begin
      if (!m_axis_tvalid)
        fail("m_axis_tvalid fell before its beat was taken");
      if ({m_axis_tuser, m_axis_tlast, m_axis_tdata} !== held_beat)
        fail($sformatf("m_axis beat changed while waiting: %h became %h", held_beat, {m_axis_tuser, m_axis_tlast, m_axis_tdata}));
    end
    held_valid = core_rst_n && m_axis_tvalid && !m_axis_tready;
    held_beat = {m_axis_tuser, m_axis_tlast, m_axis_tdata};

    // Compare
    took = m_axis_tvalid && m_axis_tready && !in_reset;
    if (took) begin
      last_progress_ps = now_ps();
      if (cut_mode)
        take_cut({m_axis_tuser, m_axis_tlast, m_axis_tdata});
      else
        take_plain({m_axis_tuser, m_axis_tlast, m_axis_tdata});
    end

    // Ready for the next cycle
    if (!sink_enabled) begin
      ready_next = 1'b0;
    end else if (ready_mode == READY_RANDOM) begin
      if (ready_hold > 0) begin
        ready_hold--;
        ready_next = 1'b0;
      end else if (below(sink_random, 8) == 0) begin
        // One hold in 64 is long, so that the lanes fill and the line buffer backs up
        ready_hold = (below(sink_random, 64) == 0) ? below(sink_random, 2000) : below(sink_random, 12);
        ready_next = 1'b0;
      end else begin
        ready_next = 1'b1;
      end
    end else if (ready_mode == READY_TILES) begin
      // Each beat of a tile's second superpixel waits 1 to 200 cycles once it is offered
      if (ready_hold > 0) begin
        ready_hold--;
        ready_next = (ready_hold == 0);
      end else if (!cut_mode && taken < expect_count && hold_flag[expect_first + taken] && held_for != taken) begin
        ready_next = 1'b0;
        if (m_axis_tvalid && !took) begin
          held_for = taken;
          holds++;
          ready_hold = below(sink_random, TILE_HOLD_MAX);
          ready_next = (ready_hold == 0);
        end
      end else begin
        ready_next = 1'b1;
      end
    end else begin
      ready_next = 1'b1;
    end
  end

  always @(posedge core_clk) begin
    #(CORE_DRIVE);
    m_axis_tready = ready_next && wait_phase != 2;
  end

  // Hold from the last beat of the frame before the held one, release once the input is stuck
  always @(posedge core_clk) begin
    core_cycles = core_cycles + 1;
    if (m_axis_tvalid && m_axis_tready && core_rst_n && wait_phase != 0) begin
      if (m_axis_tuser[0]) begin
        frames_out = frames_out + 1;
        if (wait_phase == 3 && frames_out > wait_frame + 1) begin
          wait_starts[frames_out - wait_frame - 2] = core_cycles;
          if (frames_out == wait_frame + 4)
            wait_phase = 4;
        end
      end
      if (m_axis_tuser[1] && wait_phase == 1 && frames_out == wait_frame)
        wait_phase = 2;
    end
    if (wait_phase == 2 && wait_release) begin
      wait_phase = 3;
      wait_release = 1'b0;
    end
  end

  always @(posedge pix_clk) begin
    if (wait_phase == 2 && !wait_release) begin
      wait_stalls = (s_axis_tvalid && !s_axis_tready) ? wait_stalls + 1 : 0;
      wait_release = offer_index >= wait_last && wait_stalls >= WAIT_STALLS;
    end else begin
      wait_stalls = 0;
    end
  end

  // RESETS
  int prefix_low;           // output beats of the stream taken before a core reset
  int prefix_high;
  int cut_low;
  int cut_high;
  int resumed;              // pix_clk resets whose cut packet went on after release

  task automatic reset_pulse(input logic pix, input logic core);
    reset_handshakes = 0;
    reset_ready_edges = 0;
    release_take_edge = 0;
    if (pix)
      pix_rst_n = 1'b0;
    if (core) begin
      core_rst_n = 1'b0;
      prefix_low = (taken < prefix_low) ? taken : prefix_low;
      prefix_high = (taken > prefix_high) ? taken : prefix_high;
    end

    // The port closes with the reset itself, before any pix_clk edge. Test mode bypasses the synchronizers'
    // asynchronous clear, so there the reset reaches the port only through the write side's flops.
    #(ASSERT_SAMPLE);
    reset_ready_late = s_axis_tready && !test_mode;
    if (reset_ready_late && !reset_sweep)
      fail($sformatf("s_axis_tready still high %0.2f ns after a reset was asserted", ASSERT_SAMPLE));
    #(RESET_NS - ASSERT_SAMPLE);
    pix_rst_n = 1'b1;
    core_rst_n = 1'b1;
    if (core) begin
      taken = 0;
      expect_done = 1'b0;
    end
  endtask

  // Wait for beat first_beat on offer (or that many cycles past the stream's end), then the offset
  task automatic reset_trigger(input int first_beat, input real offset);
    wait (offer_index >= first_beat || source_idle);
    if (offer_index < first_beat)
      repeat (first_beat - offer_index) @(posedge pix_clk);
    #(offset);
  endtask

  task automatic wait_done();
    wait (expect_done);
    source_ready_expected = 1'b1;
    repeat (QUIET_CYCLES) @(posedge core_clk);
    source_ready_expected = 1'b0;
    if (!expect_done)
      fail("the output ended between cuts");
  endtask

  // MATRIX READS
  // No port shows a read of a lane's matrix macros, so their model counts them. A stream starts with
  // the lanes idle and ends quiet, so every read between the two belongs to one of its superpixels.
  int unsigned reads_start;

  task automatic check_reads();
    int frame;
    int beats_5x5;
    int beats_4x4;
    int expected;
    int reads;

    frame = -1;
    beats_5x5 = 0;
    beats_4x4 = 0;
    for (int index = 1; index <= out_count; index++) begin
      if (out_beats[index][129])
        frame++;
      if (frame < 0 || frame >= frame_total)
        fail($sformatf("output beat %0d lies outside the %0d input frames", index, frame_total));
      if (frame_mosaic[frame])
        beats_5x5++;
      else
        beats_4x4++;
    end
    if (beats_5x5 % 4 != 0 || beats_4x4 % 2 != 0)
      fail($sformatf("%0d 5x5 and %0d 4x4 output beats are not whole superpixels", beats_5x5, beats_4x4));

    expected = MATRIX_MACROS * (READS_5X5 * beats_5x5 / 4 + READS_4X4 * beats_4x4 / 2);
    reads = int'(regfile_activity_pkg::reads - reads_start);
    if (reads != expected)
      fail($sformatf("%s: %0d matrix macro reads, %0d expected for %0d 5x5 and %0d 4x4 superpixels",
                     case_name, reads, expected, beats_5x5 / 4, beats_4x4 / 2));
    $display("%s: %0d matrix macro reads for %0d 5x5 and %0d 4x4 superpixels", case_name, reads, beats_5x5 / 4, beats_4x4 / 2);
  endtask

  task automatic run_stream(input int gap_mode, input int ready);
    ready_mode = ready;
    expect_stream(1, out_count);
    reads_start = regfile_activity_pkg::reads;
    send(1, in_count, gap_mode);
    wait_done();
    check_reads();
  endtask

  // Every other reset falls inside the frames, where the output is busy too. For a pix_clk reset
  // alone the others fall in the packet behind frame A.
  task automatic pick_reset_start(input logic pix, input logic core, input logic in_frames, output int start);
    int lowest;
    logic clear;
    if (pix && !core) begin
      start = in_frames ? 1 + below(control_random, a_count + 2) : packet_offset + below(control_random, packet_count);
      return;
    end

    lowest = in_frames ? a_first - 1 : 1;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      start = lowest + below(control_random, in_count + 20 - lowest);
      clear = 1'b1;

      // The beat on offer goes in after the release, so it must not be a start of frame
      for (int index = start; index <= start + 5 && index < in_count; index++)
        clear &= (in_beats[1 + index][98:97] != 2'b01);
      if (clear)
        return;
    end
    fail("no start of a core reset keeps clear of a start of frame");
  endtask

  task automatic reset_iteration(input logic pix, input logic core, input int start, input real offset, input logic resume);
    int resume_from;
    source_finish = 1'b0;
    source_idle = 1'b0;
    offer_index = -1;

    if (pix && !core) begin
      expect_cuts();
      fork
        send(a_first, a_count, GAP_NONE);
        begin
          reset_trigger(start, offset);
          source_finish = 1'b1;
          reset_pulse(1'b1, 1'b0);
        end
      join
      source_finish = 1'b0;

      // The sensor goes on with the rest of frame A. Its beats carry no header or start of frame,
      // so the decoder must drop them all, and each data beat would read as a configuration header.
      resume_from = offer_index + 1;
      if (resume && resume_from < a_count) begin
        send(a_first + resume_from, a_count - resume_from, GAP_NONE);
        resumed++;
      end
      send(b_first, b_count, GAP_NONE);
      wait_done();
      cut_low = (cut_taken < cut_low) ? cut_taken : cut_low;
      cut_high = (cut_taken > cut_high) ? cut_taken : cut_high;
    end else begin
      expect_stream(1, out_count);
      fork
        send(1, in_count, GAP_NONE);
        begin
          reset_trigger(start, offset);
          source_finish = 1'b1;
          reset_pulse(pix, core);
        end
      join
      source_finish = 1'b0;
      send(1, in_count, GAP_NONE);
      wait_done();
    end
  endtask

  // Each reset alone comes at HOLD_PHASES points spread over the pix_clk period, each that long after an
  // edge that took a beat, while the sensor goes on offering beats at full rate. The resets fall in the
  // coefficient packets ahead of the first frame, so that the stream starts again from its first beat
  // with nothing yet at the output. The clean pass that follows checks the output.
  task automatic run_holds(input logic pix, input logic core);
    string name;
    string counts;
    int handshakes;
    int ready_edges;
    int ready_late;
    int take_low;
    int take_high;
    int trigger_beat;
    real phase;

    for (int index = 1; index <= HOLD_FIRST + HOLD_STEP * HOLD_PHASES + HOLD_TAIL; index++)
      if (in_beats[index][98:97] == 2'b01)
        fail($sformatf("%s has a start of frame at beat %0d, inside the handshake sweep", case_name, index));

    name = pix ? "pix_rst_n" : "core_rst_n";
    counts = "";
    handshakes = 0;
    ready_edges = 0;
    ready_late = 0;
    take_low = 1000;
    take_high = 0;
    expect_stream(1, out_count);
    reset_sweep = 1'b1;
    for (int point = 0; point < HOLD_PHASES; point++) begin
      phase = (point + 0.5) * PIX_PERIOD / HOLD_PHASES;
      trigger_beat = HOLD_FIRST + HOLD_STEP * point;
      source_idle = 1'b0;
      offer_index = -1;
      fork
        send(1, trigger_beat + HOLD_TAIL, GAP_NONE);
        begin
          wait (offer_index >= trigger_beat);
          do
            @(posedge pix_clk);
          while (!(s_axis_tvalid && s_axis_tready));
          #(phase);
          reset_pulse(pix, core);
        end
      join

      handshakes += reset_handshakes;
      ready_edges += reset_ready_edges;
      ready_late += int'(reset_ready_late);
      counts = {counts, $sformatf(" %0d", reset_handshakes)};
      if (release_take_edge > 0) begin
        take_low = (release_take_edge < take_low) ? release_take_edge : take_low;
        take_high = (release_take_edge > take_high) ? release_take_edge : take_high;
      end
    end
    reset_sweep = 1'b0;

    $display("%s alone at %0d points from %0.2f to %0.2f ns after a pix_clk edge: beats taken in reset%s",
             name, HOLD_PHASES, 0.5 * PIX_PERIOD / HOLD_PHASES, (HOLD_PHASES - 0.5) * PIX_PERIOD / HOLD_PHASES, counts);
    if (handshakes > 0 || ready_edges > 0 || ready_late > 0)
      fail($sformatf("%0d beats taken on s_axis while %s alone was asserted (%s at the %0d points), s_axis_tready high at %0d pix_clk edges of a reset and %0d times right after the assertion",
                     handshakes, name, counts.substr(1, counts.len() - 1), HOLD_PHASES, ready_edges, ready_late));
    $display("held beats taken %0d to %0d pix_clk edges after the release", take_low, take_high);
  endtask

  task automatic run_resets(input logic pix, input logic core);
    int start;
    real offset;

    prefix_low = out_count;
    prefix_high = 0;
    cut_low = a_count;
    cut_high = 0;
    resumed = 0;
    run_stream(GAP_NONE, READY_ALWAYS);
    for (int iteration = 0; iteration < iterations; iteration++) begin
      pick_reset_start(pix, core, iteration % 2 == 0, start);
      offset = SWEEP_START + SWEEP_STEP * (iteration % SWEEP_POINTS);
      reset_iteration(pix, core, start, offset, pix && !core && iteration % 2 == 1);
    end
    $display("%0d resets, swept over %0.2f ns", iterations, SWEEP_STEP * (SWEEP_POINTS - 1));
    if (core)
      $display("output beats taken before a core reset: %0d to %0d of %0d", prefix_low, prefix_high, out_count);
    else
      $display("frame A cut after %0d to %0d of its %0d beats, %0d packets cut and continued", cut_low, cut_high, a_count, resumed);
    if (pix && !core && iterations > 1 && resumed == 0)
      fail("no reset cut the packet behind frame A before its last beat");
  endtask

  // CLOCKS
  task automatic run_clocks();
    real core_high;
    core_high = $floor(core_period * 500.0 + 0.5) / 1000.0;
    fork
      forever begin
        #(core_period - core_high) core_clk = 1'b1;
        #(core_high) core_clk = 1'b0;
      end
      begin
        #(pix_phase);
        forever #(PIX_PERIOD / 2.0) pix_clk = ~pix_clk;
      end
    join_none
  endtask

  task automatic run_case();
    int frames_before;

    load_inputs({"tests/cases/", case_name, ".in.hex"});
    load_outputs({"tests/cases/", case_name, ".out.hex"});
    if (test_name == "tiles")
      find_tiles();
    if (test_name.substr(0, 5) == "reset_") begin
      load_cuts({"tests/cases/", case_name, ".cutout.hex"}, {"tests/cases/", case_name, ".cutindex.hex"});
      find_frames();
    end

    case (test_name)
      // The figures cover every case of the run so far
      "workload5", "workload4": begin
        frames_before = frames_measured;
        run_stream(GAP_NONE, READY_ALWAYS);
        close_frame();
        $display("FIGURE pixel_rate_mpix %0d", lowest_rate);
        $display("FIGURE stall_beats %0d", stall_beats);
        if (frames_measured - frames_before < 2)
          fail($sformatf("%s: only %0d frames measured", case_name, frames_measured - frames_before));
        if (lowest_rate < 1600)
          fail($sformatf("%s: pixel rate %0d Mpixel/s is below 1600", case_name, lowest_rate));
        if (stall_beats != 0)
          fail($sformatf("%s: %0d stalled beats inside lines", case_name, stall_beats));
      end
      "tiles": begin
        run_stream(GAP_NONE, READY_TILES);
        $display("tiles: %0d output beats held", holds);
      end
      "config": begin
        find_waits();
        run_stream(GAP_BLANK, READY_ALWAYS);
        check_waits();
      end
      "lines", "cut", "packets":
        run_stream(GAP_RANDOM, READY_RANDOM);
      "reset_core": begin
        run_holds(1'b0, 1'b1);
        run_resets(1'b0, 1'b1);
      end
      "reset_pix": begin
        run_holds(1'b1, 1'b0);
        run_resets(1'b1, 1'b0);
      end
      "reset_both":
        run_resets(1'b1, 1'b1);
      default:
        fail($sformatf("unknown test '%s'", test_name));
    endcase
    $display("%s: %0d input beats, %0d output beats checked", case_name, in_count, out_count);
  endtask

  // MAIN
  string case_list;
  int    comma;
  int    cases_run;

  initial begin
    failed = 1'b0;
    core_clk = 1'b0;
    pix_clk = 1'b0;
    core_rst_n = 1'b0;
    pix_rst_n = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = '0;
    s_axis_tlast = 1'b0;
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    pix_reset_edges = -4;
    pix_release_edges = 1000;
    core_reset_edges = -4;
    core_release_edges = 1000;
    source_ready_expected = 1'b0;
    reset_sweep = 1'b0;
    reset_handshakes = 0;
    reset_ready_edges = 0;
    reset_ready_late = 1'b0;
    release_take_edge = 0;
    offer_index = -1;
    source_idle = 1'b1;
    source_finish = 1'b0;
    frame_open = 1'b0;
    frame_first_ps = 0;
    frame_last_ps = 0;
    frame_beats = 0;
    lowest_rate = 0;
    frames_measured = 0;
    stall_beats = 0;
    last_progress_ps = 0;
    ready_mode = READY_ALWAYS;
    sink_enabled = 1'b0;
    ready_hold = 0;
    held_for = -1;
    held_valid = 1'b0;
    held_beat = '0;
    ready_next = 1'b0;
    holds = 0;
    wait_frame = -1;
    wait_phase = 0;
    wait_stalls = 0;
    wait_release = 1'b0;
    frames_out = 0;
    core_cycles = 0;
    last_pix_edge = -1.0;
    expect_stream(1, 0);
    a_first = 0;
    a_count = 0;
    b_first = 0;
    b_count = 0;
    b_out_first = 0;
    b_out_count = 0;
    cut_count = 0;
    cut_beat_count = 0;
    cut_taken = 0;

    // Settings
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("iterations=%d", iterations))
      iterations = SWEEP_POINTS;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.88889;
    if (!$value$plusargs("case=%s", case_list))
      case_list = {"top_", test_name};
    if (!$value$plusargs("test_mode=%d", test_mode_level))
      test_mode_level = 0;
    control_random = 64'h9e37_79b9_7f4a_7c15 ^ 64'(seed);
    source_random = 64'hc2b2_ae3d_27d4_eb4f ^ (64'(seed) << 20);
    sink_random = 64'h1656_67b1_9e37_79f9 ^ (64'(seed) << 40);
    pix_phase = 0.05 + 0.001 * below(control_random, 4900);

    // Test mode bypasses the reset synchronizers, so that every reset of the run acts from its port
    test_mode = 1'(test_mode_level);

    // Reset of both domains at start
    run_clocks();
    repeat (12) @(posedge pix_clk);
    #(PIX_DRIVE);
    pix_rst_n = 1'b1;
    core_rst_n = 1'b1;
    sink_enabled = 1'b1;
    ready_next = 1'b1;
    m_axis_tready = 1'b1;

    // Cases in turn, with a reset of both domains between them
    cases_run = 0;
    while (case_list.len() > 0) begin
      comma = 0;
      while (comma < case_list.len() && case_list[comma] != ",")
        comma++;
      case_name = case_list.substr(0, comma - 1);
      case_list = (comma < case_list.len()) ? case_list.substr(comma + 1, case_list.len() - 1) : "";
      if (cases_run > 0)
        reset_pulse(1'b1, 1'b1);
      run_case();
      cases_run++;
    end

    // A run that names no case has tested nothing
    if (cases_run == 0)
      fail("no case was run");

    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    #(5000000.0);
    fail("run time limit of 5 ms reached");
  end

endmodule
