diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -79,7 +79,7 @@
      - 3
      - ``core_clk``
      - ``[0]`` first beat of a frame, ``[1]`` last beat of a frame, ``[2]``
-       reserved, 0
+       full-scale flag, on a frame's last beat only
    * - ``m_axis_tlast``
      - out
      - 1
@@ -370,26 +370,35 @@
    * - lines beyond the frame's row count, or after a packet or reset ended
        the frame
      - Dropped until the next start of frame.
+   * - full-scale band
+     - ``m_axis_tuser[2]`` is 1 on the frame's last beat if any band of the
+       frame, the last beat's own included, left as 16'hFFFF, and 0 on every
+       other beat. It starts again with each frame's first beat.
    * - cut frame, inside a group
      - The group is closed with zero lines and is the frame's last superpixel
-       row. Its last beat carries ``m_axis_tuser[1]``.
+       row. Its last beat carries ``m_axis_tuser[1]``, and
+       ``m_axis_tuser[2]`` for every band of the frame that left.
    * - cut frame, at a group boundary
      - The frame ends after the previous row, which has already left without
-       ``m_axis_tuser[1]``. No beat carries that flag for this frame.
+       ``m_axis_tuser[1]``. No beat carries that flag for this frame, and its
+       full-scale flag is never returned.
    * - frame with no line
      - Produces nothing.
    * - ``pix_rst_n`` in mid-transfer
      - The FIFO is emptied and the beats in it are lost. The decoder drops
        beats until a packet header or a start of frame. The core acts as on a
-       cut frame. A coefficient packet cut by the reset leaves its node
-       partly written.
+       cut frame, and bands of that frame that left before the reset count
+       for its full-scale flag. A coefficient packet cut by the reset leaves
+       its node partly written.
    * - ``core_rst_n`` in mid-transfer
      - Every core unit and the partitions return to reset. Beats handed over
        until ``m_axis_tvalid`` falls (specification, Minimum reset length)
-       are correct. Then beats in flight and bands not yet sent are lost, and
-       the configuration returns to its defaults. The coefficient banks keep
-       their contents, but the user must load them again before relying on
-       them.
+       are correct, and a frame's last beat among them carries its full-scale
+       flag. Then beats in flight and bands not yet sent are lost, and the
+       configuration returns to its defaults. The frame in progress returns
+       no flag after that, and the next frame's flag counts its own bands
+       only. The coefficient banks keep their contents, but the user must
+       load them again before relying on them.
    * - ``cfg_start`` before every lane has swapped to the frame's last
        matrix
      - If at least one lane has swapped, the engine waits for the others and
diff -ruN a/doc/specification.rst b/doc/specification.rst
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -605,7 +605,49 @@
 one holding band 24 and seven zero bands, and a 4x4 superpixel two.
 ``m_axis_tlast`` marks the last beat of each superpixel row,
 ``m_axis_tuser[0]`` a frame's first beat and ``m_axis_tuser[1]`` its last
-beat. ``m_axis_tuser[2]`` is reserved and driven 0.
+beat. ``m_axis_tuser[2]`` is the full-scale flag.
+
+Full-scale flag
+---------------
+
+The flag tells the ISP that at least one band of the frame saturated. It is 1
+on a frame's last beat (the beat with ``m_axis_tuser[1]``) when any band of
+any beat of the frame, that last beat's own eight bands included, leaves as
+16'hFFFF. It is 0 on every other beat. A band counts whether it was computed
+as exactly 65535 or saturated to it, and the zero bands that pad a 5x5
+superpixel's fourth beat never count. The flag starts again with each
+frame's first beat, so no band of one frame reaches the flag of the next.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 35 65
+
+   * - case
+     - flag
+   * - frame cut inside a group
+     - The closing row is the frame's last, and its last beat carries the
+       flag for every band of the frame, the closing row's included.
+   * - frame cut at a group boundary
+     - No beat carries ``m_axis_tuser[1]``, so the frame's flag is never
+       returned. It is dropped at the next frame's first beat.
+   * - ``pix_rst_n`` alone
+     - The core acts as on a cut frame, as above. Bands of the frame that
+       left before the reset still count, because the merge is not reset.
+   * - ``core_rst_n`` alone, or both resets
+     - The frame in progress is lost with its flag, unless its last beat
+       leaves before ``m_axis_tvalid`` falls (Minimum reset length), when it
+       carries the flag as usual. Bands sent before the reset never reach a
+       later flag, because the next beat to leave is a frame's first.
+
+The merge takes the flag from its output register rather than from the beat
+on its way in, because the band path into ``m_axis_tdata`` has no time left
+for a compare. A one-bit register ``frame_full`` ORs in each beat as it is
+taken and restarts at a beat with ``m_axis_tuser[0]``. The port is
+``m_axis_tuser[1] & (frame_full | full-scale band in m_axis_tdata)``, so it is
+the only ``m_axis_`` output with gates after its registers, about four
+levels. In top 6 the ``m_axis_`` port paths had at least 249 ps of setup
+slack at SS (a timing run on its final database and parasitics), more than
+those gates take.
 
 Throughput
 ==========
diff -ruN a/model/mandolin_model.py b/model/mandolin_model.py
--- a/model/mandolin_model.py
+++ b/model/mandolin_model.py
@@ -335,8 +335,11 @@
     return [pack(padded[beat * 8:beat * 8 + 8], BAND_BITS) for beat in range(len(padded) // 8)]
 
 
-def group_beats(bands_row, mosaic, frame_first, frame_last):
-    """Output beats (tuser, tlast, tdata) of one superpixel row."""
+def group_beats(bands_row, mosaic, frame_first, frame_last, full_scale=False):
+    """Output beats (tuser, tlast, tdata) of one superpixel row.
+
+    full_scale says that an earlier row of the frame had a band at BAND_MAX.
+    """
     beats = []
     for bands in bands_row:
         for data in superpixel_beats(bands, mosaic):
@@ -345,6 +348,8 @@
     beats[-1][1] = 1
     if frame_last:
         beats[-1][0] |= 2
+        if full_scale or any(BAND_MAX in bands for bands in bands_row):
+            beats[-1][0] |= 4
     return [tuple(beat) for beat in beats]
 
 
@@ -357,6 +362,7 @@
         self.lines = []
         self.line = None
         self.complete = False
+        self.full_scale = False
 
 
 class TopModel:
@@ -423,7 +429,8 @@
             tile = index // TILE_SUPERPIXELS
             matrix = self.matrix(config, tile, frame.groups)
             bands_row.append(unmix(pixels, matrix, config.round_pos, self.rounding))
-        self.output.extend(group_beats(bands_row, config.mosaic, frame.groups == 0, last))
+        self.output.extend(group_beats(bands_row, config.mosaic, frame.groups == 0, last, frame.full_scale))
+        frame.full_scale |= any(BAND_MAX in bands for bands in bands_row)
         self.frames[-1]["groups"].append(dict(superpixels=superpixels, bands=bands_row, last=last))
         frame.groups += 1
 
diff -ruN a/rtl/top/output_merge.sv b/rtl/top/output_merge.sv
--- a/rtl/top/output_merge.sv
+++ b/rtl/top/output_merge.sv
@@ -177,7 +177,25 @@
     end
   end
 
-  // Reserved sideband bit
-  assign m_axis_tuser[2] = 1'b0;
+  // FULL-SCALE FLAG
+  // The flag is taken from the output register, not from the beat on its way in, because the
+  // band path into m_axis_tdata has no time left for a compare.
+  logic [7:0] band_full;
+  logic       beat_full;
+  logic       frame_full;         // a band of the frame has left at full scale
+
+  for (genvar i = 0; i < 8; i++) begin : g_full
+    assign band_full[i] = &m_axis_tdata[16*i +: 16];
+  end
+
+  assign beat_full = |band_full;
+
+  always_ff @(posedge clk) begin
+    if (take) begin
+      frame_full <= (frame_full && !m_axis_tuser[0]) || beat_full;
+    end
+  end
+
+  assign m_axis_tuser[2] = m_axis_tuser[1] && (frame_full || beat_full);
 
 endmodule
diff -ruN a/tb/top_tb.sv b/tb/top_tb.sv
--- a/tb/top_tb.sv
+++ b/tb/top_tb.sv
@@ -112,6 +112,7 @@
   // RUN SETTINGS
   string test_name;
   string case_name;
+  string cases_dir;
   int seed;
   int iterations;
   int test_mode_level;
@@ -572,6 +573,47 @@
     expect_done = complete;
   endtask
 
+  // FULL-SCALE FLAG
+  // tuser[2] is also checked from the bands themselves, so that a fault shared by the model and the RTL shows
+  logic flag_first;         // a full-scale band on the frame's first beat
+  logic flag_middle;        // on a beat between its first and its last
+  int   flags_first;        // flags set by the first beat alone
+  int   flags_last;         // by the last beat alone
+  int   flags_other;
+  int   flags_clear;
+
+  task automatic check_flag(input logic [131:0] beat);
+    logic full;
+    logic expected;
+
+    full = 1'b0;
+    for (int slot = 0; slot < 8; slot++)
+      full |= (beat[16*slot +: 16] == 16'hffff);
+    if (beat[129]) begin
+      flag_first = full;
+      flag_middle = 1'b0;
+    end else if (!beat[130]) begin
+      flag_middle |= full;
+    end
+
+    if (!beat[130]) begin
+      if (beat[131])
+        fail($sformatf("tuser[2] set on a beat that is not a frame's last (tuser %b)", beat[131:129]));
+      return;
+    end
+    expected = flag_first || flag_middle || full;
+    if (beat[131] !== expected)
+      fail($sformatf("tuser[2] is %b on a frame's last beat, the frame's bands give %b", beat[131], expected));
+    if (!expected)
+      flags_clear++;
+    else if (!flag_first && !flag_middle)
+      flags_last++;
+    else if (!flag_middle && !full)
+      flags_first++;
+    else
+      flags_other++;
+  endtask
+
   // CORE_CLK MONITOR AND SINK
   always @(posedge core_clk) begin
     logic in_reset;
@@ -586,6 +628,10 @@
         core_release_edges = core_release_edges + 1;
     end
     in_reset = (!core_rst_n && core_reset_edges >= CORE_RESET_EDGES) || (core_rst_n && core_release_edges <= SETTLE_EDGES);
+    if (in_reset) begin
+      flag_first = 1'b0;
+      flag_middle = 1'b0;
+    end
 
     // Stream rules
     if (in_reset && m_axis_tvalid)
@@ -607,6 +653,7 @@
         take_cut({m_axis_tuser, m_axis_tlast, m_axis_tdata});
       else
         take_plain({m_axis_tuser, m_axis_tlast, m_axis_tdata});
+      check_flag({m_axis_tuser, m_axis_tlast, m_axis_tdata});
     end
 
     // Ready for the next cycle
@@ -951,12 +998,12 @@
   task automatic run_case();
     int frames_before;
 
-    load_inputs({"tests/cases/", case_name, ".in.hex"});
-    load_outputs({"tests/cases/", case_name, ".out.hex"});
+    load_inputs({cases_dir, "/", case_name, ".in.hex"});
+    load_outputs({cases_dir, "/", case_name, ".out.hex"});
     if (test_name == "tiles")
       find_tiles();
     if (test_name.substr(0, 5) == "reset_") begin
-      load_cuts({"tests/cases/", case_name, ".cutout.hex"}, {"tests/cases/", case_name, ".cutindex.hex"});
+      load_cuts({cases_dir, "/", case_name, ".cutout.hex"}, {cases_dir, "/", case_name, ".cutindex.hex"});
       find_frames();
     end
 
@@ -1000,6 +1047,8 @@
         fail($sformatf("unknown test '%s'", test_name));
     endcase
     $display("%s: %0d input beats, %0d output beats checked", case_name, in_count, out_count);
+    $display("full-scale flags so far: %0d by the first beat alone, %0d by the last beat alone, %0d otherwise, %0d clear",
+             flags_first, flags_last, flags_other, flags_clear);
   endtask
 
   // MAIN
@@ -1067,6 +1116,12 @@
     cut_count = 0;
     cut_beat_count = 0;
     cut_taken = 0;
+    flag_first = 1'b0;
+    flag_middle = 1'b0;
+    flags_first = 0;
+    flags_last = 0;
+    flags_other = 0;
+    flags_clear = 0;
 
     // Settings
     if (!$value$plusargs("test=%s", test_name))
@@ -1081,6 +1136,8 @@
       case_list = {"top_", test_name};
     if (!$value$plusargs("test_mode=%d", test_mode_level))
       test_mode_level = 0;
+    if (!$value$plusargs("cases=%s", cases_dir))
+      cases_dir = "tests/cases";
     control_random = 64'h9e37_79b9_7f4a_7c15 ^ 64'(seed);
     source_random = 64'hc2b2_ae3d_27d4_eb4f ^ (64'(seed) << 20);
     sink_random = 64'h1656_67b1_9e37_79f9 ^ (64'(seed) << 40);
diff -ruN a/tests/gen_cases.py b/tests/gen_cases.py
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -426,6 +426,87 @@
     return write_top(out_dir, "packets_open", beats)
 
 
+def target_matrix(targets):
+    # Rows whose sums over edge_pixels() at F = 0 are the targets, from the first pixel and the last two
+    matrix = []
+    for target in targets:
+        quotient, remainder = divmod(target, 4095)
+        if remainder > 2047 * 2:
+            quotient, remainder = quotient + 1, remainder - 4095
+        matrix += [quotient] + [0] * (len(targets) - 3) + [remainder // 2, remainder - remainder // 2]
+    return matrix
+
+
+def near_full(band, turn):
+    # One bit short of full scale, so that a compare that misses a bit shows
+    return 0xFFFF ^ (1 << ((band + 7 * turn) % 16))
+
+
+def superpixel_lines(config, superpixels):
+    side = config.side
+    lines = []
+    for row in superpixels:
+        for line in range(side):
+            lines.append([pixels[line * side + col] for pixels in row for col in range(side)])
+    return lines
+
+
+def case_fullscale(out_dir):
+    # With steps of 0 every tile reads node 0 alone, so each frame loads its own exact matrix there.
+    # Edge superpixels reach the matrix's targets, and the others stay below 37,000.
+    rng = random.Random(670)
+    big = mm.Config(1, 0, 10, 2, 0, 0)
+    small = mm.Config(0, 0, 10, 2, 0, 0)
+    turns = iter(range(64))
+
+    def misses(pixels):
+        turn = next(turns)
+        return [near_full(band, turn) for band in range(pixels)]
+
+    def alone(pixels, band, value=0xFFFF):
+        targets = misses(pixels)
+        targets[band] = value
+        return targets
+
+    def lines(config, edge):
+        superpixels = []
+        for row in range(config.rows):
+            superpixels.append([])
+            for index in range(config.row_length):
+                if edge == "all" or (row, index) in edge:
+                    superpixels[-1].append(edge_pixels(config.pixels))
+                else:
+                    low = [uniform(rng, 0, 2047)] + random_pixels(rng, config.pixels - 3)
+                    superpixels[-1].append(low + [rng.getrandbits(1)] * 2)
+        return superpixel_lines(config, superpixels)
+
+    beats = load_grid([target_matrix(misses(25))] * mm.NODES)
+
+    def frame(config, targets, edge, count=None):
+        beats.extend(mm.coef_packet(0, target_matrix(targets)) + mm.config_packet(config))
+        beats.extend(mm.frame_beats(lines(config, edge)[:count]))
+
+    # Full scale on a frame's first beat, on its last, nowhere, and once in every slot
+    frame(big, alone(25, 2), {(0, 0)})
+    frame(big, misses(25), "all")
+    frame(big, alone(25, 24, 70000), {(1, 9)})
+    frame(big, misses(25), set())
+    for band, place in ((9, (0, 4)), (11, (1, 0)), (20, (0, 9)), (14, (1, 5)), (7, (0, 6))):
+        frame(big, alone(25, band), {place})
+
+    # A start of frame inside the second row makes that row the last, and one at the row boundary
+    # leaves the frame without a last beat. The frame after each has no full-scale band.
+    for count in (7, 5):
+        frame(big, alone(25, 5), {(0, 3)}, count)
+        beats.extend(mm.frame_beats(lines(big, set())))
+
+    frame(small, alone(16, 15), {(1, 9)})
+    frame(small, alone(16, 0), {(0, 0)})
+    frame(small, misses(16), "all")
+
+    return write_top(out_dir, "fullscale", beats)
+
+
 # LANE CASES
 
 def edge_matrix(pixels, round_pos):
@@ -637,6 +718,7 @@
     "packets": case_packets,
     "packets_edge": case_packets_edge,
     "packets_open": case_packets_open,
+    "fullscale": case_fullscale,
     "lane_basic": case_lane_basic,
     "lane_b2b": case_lane_b2b,
     "engine_grid": case_engine_grid,
diff -ruN a/tests/gen_reset_cases.py b/tests/gen_reset_cases.py
--- a/tests/gen_reset_cases.py
+++ b/tests/gen_reset_cases.py
@@ -42,18 +42,34 @@
     return (tuser << 129) | (tlast << 128) | tdata
 
 
-def node_matrix(generator, pixels):
-    """Crosstalk-like matrix: a strong diagonal near 1.0 at F = 10 and small leaks."""
+def node_matrix(generator, pixels, hot):
+    """Crosstalk-like matrix: a strong diagonal near 1.0 at F = 10 and small leaks.
+
+    The last band adds the first hot pixels at full weight instead, so that only a superpixel
+    whose first pixels are all near 4095 leaves that band at full scale.
+    """
     entries = []
     for band in range(pixels):
         for pixel in range(pixels):
-            if band == pixel:
+            if band == pixels - 1:
+                entries.append(2047 if pixel < hot else 0)
+            elif band == pixel:
                 entries.append(generator.randint(700, 1200))
             else:
                 entries.append(generator.randint(-90, 90))
     return entries
 
 
+def hot_pixels(config):
+    # Fewest pixels at 4095 that take the last band to full scale
+    threshold = (2 * model.BAND_MAX - 1) << config.round_pos >> 1
+    return -(-threshold // (4095 * 2047))
+
+
+def full_scale(beats):
+    return any(beat[0] & 4 for beat in beats)
+
+
 def frame(generator, config, line_pixels):
     lines = [[generator.randrange(4096) for _ in range(line_pixels)]
              for _ in range(config.side * config.rows)]
@@ -71,21 +87,27 @@
 
 def build(name, config, seed):
     generator = random.Random(seed)
+    hot = hot_pixels(config)
     preamble = model.config_packet(config)
     for node in range(model.NODES):
-        preamble += model.coef_packet(node, node_matrix(generator, config.pixels))
+        preamble += model.coef_packet(node, node_matrix(generator, config.pixels, hot))
     line_pixels = config.side * config.row_length
 
     # A short packet to an unused node waits for frame L to drain, so that the beats behind it
     # reach the decoder back to back: a frame of one beat, cut at once by a packet that reloads
     # node 0, which that frame still reads
     preamble += frame(generator, config, line_pixels)
-    preamble += model.coef_packet(23, node_matrix(generator, config.pixels)[:16])
+    preamble += model.coef_packet(23, node_matrix(generator, config.pixels, hot)[:16])
     preamble += model.frame_beats([[generator.randrange(4096) for _ in range(8)]])
-    preamble += model.coef_packet(0, node_matrix(generator, config.pixels))
+    preamble += model.coef_packet(0, node_matrix(generator, config.pixels, hot))
 
-    # The packet behind frame A is where the testbench cuts a packet with pix_rst_n alone
-    frame_a = frame(generator, config, line_pixels) + decoy_packet(config)
+    # Frame A has one full-scale band, in superpixel 3 of its first row, and frame B none.
+    # The packet behind frame A is where the testbench cuts a packet with pix_rst_n alone.
+    lines_a = [[generator.randrange(4096) for _ in range(line_pixels)] for _ in range(config.side * config.rows)]
+    for pixel in range(hot):
+        line, col = divmod(pixel, config.side)
+        lines_a[line][3 * config.side + col] = 4095
+    frame_a = model.frame_beats(lines_a) + decoy_packet(config)
     frame_b = frame(generator, config, line_pixels)
 
     whole = model.run_top(preamble + frame_a + frame_b).output
@@ -93,6 +115,8 @@
     alone_b = model.run_top(preamble + frame_b).output[len(lead_in):]
     if whole[-len(alone_b):] != alone_b:
         raise AssertionError(f"{name}: frame B depends on frame A")
+    if not full_scale(whole[len(lead_in):-len(alone_b)]) or full_scale(alone_b):
+        raise AssertionError(f"{name}: the full-scale flag must be set in frame A alone")
     misread = model.run_top(preamble + frame_a + [(model.TUSER_HEADER, 1, frame_a[-1][2])] + frame_b).output
     if misread == whole:
         raise AssertionError(f"{name}: a decoy beat taken as a header leaves frame B unchanged")
diff -ruN a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -17,7 +17,7 @@
 def own_files(pattern):
     # Other generators write into the same folder
     prefixes = ("top_workload", "top_narrow", "top_tiles", "top_config", "top_lines", "top_cut", "top_packets",
-                "lane_", "engine_")
+                "top_fullscale", "lane_", "engine_")
     return sorted(path for path in glob.glob(os.path.join(CASES, pattern))
                   if os.path.basename(path).startswith(prefixes))
 
@@ -54,6 +54,17 @@
     return records[1:]
 
 
+def read_reset_hex(path):
+    with open(path) as handle:
+        lines = handle.read().splitlines()
+    if not lines or lines[0] != "// generated by tests/gen_reset_cases.py":
+        raise ValueError(f"{path}: first line is not the generator comment")
+    records = [int(line, 16) for line in lines[1:]]
+    if not records or records[0] != len(records) - 1:
+        raise ValueError(f"{path}: the count line does not match the records")
+    return records[1:]
+
+
 def field(word, low, width):
     return (word >> low) & ((1 << width) - 1)
 
@@ -259,6 +270,88 @@
         [(None, 1, 1), (None, 1, 0)]
 
 
+# FULL-SCALE FLAG
+
+def flag_misses(records):
+    """Output records whose tuser[2] differs from the rule, found from the bands alone."""
+    misses = []
+    seen = False
+    for index, word in enumerate(records):
+        tuser = field(word, 129, 3)
+        full = any(field(word, 16 * slot, 16) == 0xFFFF for slot in range(8))
+        seen = (seen and not tuser & 1) or full
+        if bool(tuser & 4) != (bool(tuser & 2) and seen):
+            misses.append(index)
+    return misses
+
+
+def test_full_scale_flag():
+    bands = [0xFFFF] + [0] * 24
+    assert [beat[0] for beat in mm.group_beats([bands], 1, True, True)] == [1, 0, 0, 6]
+    assert [beat[0] for beat in mm.group_beats([bands], 1, True, False)] == [1, 0, 0, 0]
+    assert mm.group_beats([[0xFFFE] * 16], 0, False, True, True)[-1][0] == 6
+
+    # Full scale in the first row only, a frame without, and a cut at the row boundary
+    model = loaded_model(625)
+    config = mm.Config(1, 0, 2, 2)
+    model.run(mm.config_packet(config))
+    model.run(mm.frame_beats([[4095] * 10] * 5 + [[1] * 10] * 5))
+    model.run(mm.frame_beats([[1] * 10] * 10))
+    model.run(mm.frame_beats([[4095] * 10] * 5))
+    model.run(mm.frame_beats([[1] * 10] * 10))
+    assert any(0xFFFF in bands for bands in model.frames[0]["groups"][0]["bands"])
+    assert not any(0xFFFF in bands for frame in model.frames[1::2] for group in frame["groups"]
+                   for bands in group["bands"])
+    assert [beat[0] for beat in model.output if beat[0] & 6] == [6, 2, 2]
+    assert [frame["end"] for frame in model.frames] == ["complete", "complete", "cut at boundary", "complete"]
+
+    # A cut inside the second row returns the first row's flag on the closing row
+    model.run(mm.frame_beats([[4095] * 10] * 7))
+    model.run(mm.frame_beats([[1] * 10] * 10))
+    assert [beat[0] for beat in model.output if beat[0] & 6][-2:] == [6, 2]
+    assert model.frames[-2]["end"] == "cut in group"
+
+    records = [(tuser << 129) | (tlast << 128) | data for tuser, tlast, data in model.output]
+    assert flag_misses(records) == []
+    last = max(index for index, word in enumerate(records) if field(word, 129, 3) == 2)
+    assert flag_misses(records[:last] + [records[last] | (4 << 129)] + records[last + 1:]) == [last]
+
+
+def test_full_scale_vectors():
+    paths = sorted(glob.glob(os.path.join(CASES, "top_*.out.hex")))
+    assert any(os.path.basename(path) == "top_fullscale.out.hex" for path in paths), "run make cases"
+    flagged = 0
+    for path in paths:
+        records = read_reset_hex(path) if "_reset" in path else read_hex(path)
+        assert flag_misses(records) == [], path
+        flagged += sum(1 for word in records if field(word, 129, 3) == 6)
+    for path in sorted(glob.glob(os.path.join(CASES, "top_*.cutindex.hex"))):
+        beats = read_reset_hex(path.replace(".cutindex.hex", ".cutout.hex"))
+        for entry in read_reset_hex(path):
+            offset, length = entry >> 16, entry & 0xFFFF
+            assert flag_misses(beats[offset:offset + length]) == [], (path, offset)
+    assert flagged > 0
+
+    # The dedicated case holds every kind of frame that the flag must handle
+    kinds = set()
+    frames = []
+    for word in read_hex(os.path.join(CASES, "top_fullscale.out.hex")):
+        if field(word, 129, 1):
+            frames.append([])
+        frames[-1].append((field(word, 130, 1), any(field(word, 16 * slot, 16) == 0xFFFF for slot in range(8))))
+    for beats in frames:
+        fulls = [full for _, full in beats]
+        if not beats[-1][0]:
+            kinds.add("cut" if any(fulls) else "cut, none")
+        elif not any(fulls):
+            kinds.add("none")
+        elif fulls.index(True) == len(fulls) - 1:
+            kinds.add("last")
+        elif fulls.count(True) == 1 and fulls[0]:
+            kinds.add("first")
+    assert {"cut", "none", "last", "first"} <= kinds, kinds
+
+
 # GENERATED VECTORS
 
 def test_vector_files_parse():
