==========================
Mandolin-SUE verification
==========================

We verify the design against a bit-accurate reference model in Python
(``model/mandolin_model.py``), which was written from the specification
before the RTL. The model takes the input beats of ``s_axis_`` and returns the
output beats of ``m_axis_``, with no notion of time. It decodes packets,
applies the line and frame rules, interpolates each tile's matrix, computes
every band and packs the beats. ``tests/gen_cases.py`` and
``tests/gen_reset_cases.py`` write the vector files in ``tests/cases/`` from
fixed seeds, and ``make cases-check`` regenerates them in a scratch tree and
compares them with the committed files. ``tests/test_model.py`` holds the
model's own checks, including a walk of the in-place line-buffer addressing
over several groups.

Each level has a self-checking testbench, written from the specification by
engineers other than the RTL's authors. The ``signoff`` command builds each
bench with Verilator, runs it once per listed run and reads its closing line.

Vector files
============

Every file starts with a comment line naming its generator, then the number
of records in hex, then one record per line.

.. list-table::
   :header-rows: 1

   * - file
     - record
   * - ``top_NAME.in.hex``
     - ``{tuser[1:0], tlast, tdata[95:0]}`` of one input beat
   * - ``top_NAME.out.hex``
     - ``{tuser[2:0], tlast, tdata[127:0]}`` of one expected output beat
   * - ``lane_NAME.mat.hex``
     - one 120-bit lane word, 64 lines per matrix
   * - ``lane_NAME.tok.hex``
     - one token of one lane: ``[299:0]`` pixels, ``[300]`` empty,
       ``[301]`` first of tile, ``[302]`` first of frame, ``[303]`` mosaic,
       ``[307:304]`` F, ``[319:308]`` matrix index
   * - ``lane_NAME.band.hex``
     - ``{band_last, band_data[15:0]}`` of one expected band
   * - ``engine_NAME.coef.hex``
     - ``{ld_class[1:0], ld_addr[7:0], ld_data[191:0]}`` of one bank write
   * - ``engine_NAME.frame.hex``
     - ``{mosaic, row_length[9:0], rows[9:0], step_x[15:0], step_y[15:0]}``
       of one frame, shifted left by 4
   * - ``engine_NAME.cw.hex``
     - one expected lane word, 63 per tile for 5x5 and 26 for 4x4

Lane testbench
==============

``tb/lane_tb.sv`` plays the engine, the dispatcher and the merge around one
lane. It writes each tile's matrix into the half that the lane does not read,
gives one credit, and holds ``band_ready`` at random.

A token goes in as five 60-bit slices in consecutive cycles with
``sp_shift``, lowest slice first, and its flags and configuration come with
``sp_load`` on the last slice. An empty token is a single slice. The next
token's slices start as soon as the credit is back, while the lane may still
be working on the previous superpixel. The bench drives random values on
``sp_data`` in every cycle without ``sp_shift``, and on the flags and
configuration of every slice but the last, to show that the lane ignores
them there. A lane that shifted in a slice without ``sp_shift`` failed every
run with wrong bands.

.. list-table::
   :header-rows: 1

   * - run
     - what it shows
   * - ``workload``
     - back-to-back 5x5 and 4x4 superpixels with distinct pixels (design
       review R4), ``superpixel_cycles`` at most 63 and ``latency_cycles`` at
       most 71
   * - ``basic``
     - gaps of 0, 1 to 4 and 5 to 40 cycles between tokens, late matrices,
       empty tokens, F of 0, 1, 10 and 15, saturation at both ends
   * - ``holds``, ``fill``
     - random ``band_ready`` holds, a band buffer left exactly full
   * - ``stale``
     - a ready matrix that is not tagged first when a frame's first token
       arrives (C1)
   * - ``reset``
     - ``core_rst_n`` in mid-traffic with a token two to four slices in, a
       matrix word in the first cycle after release, then a clean run

Engine testbench
================

``tb/engine_tb.sv`` plays the decoder, the gatherer and four lanes with
random swap delays, compares every broadcast word and checks that the engine
never writes a half that a lane still reads.

.. list-table::
   :header-rows: 1

   * - run
     - what it shows
   * - ``workload``
     - ``matrix_cycles`` at most 125 (R2)
   * - ``swaps``, ``b2b``
     - random swap delays, frames back to back
   * - ``cut``
     - a frame ended early, a prefetched matrix overwritten with
       ``cw_first`` (C1)
   * - ``late``
     - ``cfg_start`` while some lanes have not yet swapped to the frame's
       last tile: the engine waits for them before it writes tile 0
   * - ``random``
     - grids and frames drawn by the bench and interpolated by the
       specification's formula, a tile at weights (1, 3) whose entries land
       within 4 of a rounding step, frames with a row length and a row count
       of 0
   * - ``reset``, ``reload``
     - reset in mid-matrix, access in the first cycle after release, banks
       loaded again

Every run but ``workload`` also has lanes pulse ``cw_swap`` while they have
no matrix to swap to, which the engine must ignore (see the interface's
outcomes). No such pulse comes in a cycle in which ``cw_done`` may rise,
because a swap there would be one for the matrix just completed. A frame
whose ``cfg_start`` follows a cycle with ``ld_idle`` high and no matrix
waiting for a swap finds the engine in the same state every time, so tile 0 must follow
``cfg_start`` by the same number of cycles in every such frame of a run
(12 in every run). Every other one of these frames takes stray swaps in its
first four cycles. The swap draws come from a random stream of their own, so
the runs' other stimulus is unchanged. An engine whose ``half_free`` waited
for a release there (``!swap_pending`` stuck at 0, the last engine survivor)
wrote tile 0 three or four cycles late and failed eight of the twelve runs.

Top testbench
=============

``tb/top_tb.sv`` drives ``s_axis_`` on ``pix_clk`` and holds
``m_axis_tready`` on ``core_clk``, compares every output beat in order and
checks the stream rules on both ports.

.. list-table::
   :header-rows: 1

   * - run
     - what it shows
   * - ``workload5``, ``workload4``
     - two frames of three superpixel rows of 2,048-pixel lines at 8 pixels
       on every ``pix_clk`` cycle, ``pixel_rate_mpix`` at least 1600 and
       ``stall_beats`` 0 (R1). ``workload5`` also runs ``top_narrow5``, two
       frames of 24 rows of 49 superpixels at the same rate (V4), and gives
       the activity for power. ``workload5`` runs ``top_narrowest5`` (S =
       34) and ``workload4`` runs ``top_narrowest4`` (4x4, S = 5), the
       narrowest rows that the specification gives at full rate, each in two
       frames of 24 rows (L3). Each run reports the lowest frame rate and the
       sum of stall beats over all its cases.
   * - ``tiles``
     - neighbouring matrices that differ in every entry, 409-superpixel rows,
       ``m_axis_tready`` holds of 1 to 200 cycles at every beat of a tile's
       second superpixel (R2), then ``top_cut_lag``, a packet right after a
       group's last line while the lanes lag (V2)
   * - ``config``
     - back-to-back frames that change F, grid steps, row length and mosaic,
       two configuration packets in a row, and the values after reset (R3,
       S1). ``top_config_default`` ends with frames of one beat behind one,
       one and two short coefficient packets of one data beat each. The
       bench holds the output of the frame ahead of them until the input
       stalls, so that they all wait in the FIFO. The second packet of the
       pair must then move the next frame's first beat by exactly 10
       cycles, 9 plus one for its data beat.
   * - ``lines``
     - lines 8 pixels short and long in each line position, each followed by
       a good frame (R6)
   * - ``cut``
     - frames cut by a start of frame or a packet after each line of their
       last group, a coefficient packet after an incomplete row (R6, C1, C2,
       C3)
   * - ``packets``
     - unknown packet types, node numbers of 24 and above, long and short
       packets, packets ended without ``tlast`` (``top_packets_open``),
       clamped fields, all with ``test_mode`` held at 1
   * - ``reset_core``, ``reset_pix``, ``reset_both``
     - each reset alone and both together at 20 ns, at random points in
       mid-traffic and swept across a pointer transfer, with an access in the
       first cycle after release, followed by configuration, coefficients and
       a frame that must match the model (R5, C4, C5). Every other
       ``pix_rst_n`` reset falls in a short coefficient packet to node 23,
       which no frame reads, and the sensor then sends the rest of that
       packet. Each of its data beats would also read as a configuration
       header, so a decoder that took one as a header after the reset would
       change the next frame (C5). A decoder altered that way passed the
       previous bench and fails both ``reset_pix`` runs. ``reset_core`` and
       ``reset_pix`` first assert their reset alone at 10 points spread over
       the ``pix_clk`` period while the sensor offers beats at full rate, and
       fail if ``s_axis`` takes any beat between the assertion and the
       release. In every run ``s_axis_tready`` must be low 0.05 ns after a
       reset is asserted and at every ``pix_clk`` edge of it (from the fourth
       edge in ``test_mode``), and the beat on offer waits for the release.

Matrix reads
============

A read of a lane's matrix macros reaches no port, so the macro model
(``models/fakeregfile_128x64.v``) adds every read of every instance to
``regfile_activity_pkg::reads``. The package sits in the model's own file, so
every build that takes the model has it, on RTL and on netlists alike, since
the macro instances of a netlist keep that model. The benches only read the
count and never reach into the design. Each bench compares it with the reads
that the specification's table of matrix reads gives for the superpixels that
were processed, with both macros of the lane read for each, and a difference
fails the run.

- The lane bench starts its count when a reset ends and adds a superpixel's
  reads when its ``sp_taken`` comes. Empty tokens add nothing. It compares
  at the end of every run, the ``reset`` runs included, because the bench
  sends its whole token list again after the reset.
- The top bench starts its count with every stream that it sends from the
  first beat, while the lanes are idle, and compares after the 800 quiet
  cycles that end the stream. That covers every case of every run, and the
  first clean pass of each reset run. The superpixels are those of the
  expected output, four beats for each 5x5 superpixel and two for each 4x4
  one, with each frame's mosaic taken from the configuration pending at its
  start of frame. The passes with a reset in them are not counted, because a
  reset cuts a superpixel's reads.

We applied the mutant that survived at the top by hand to a scratch copy of
the RTL, outside the repository: ``read_enable = 1'b1 || start`` in
``mandolin_lane.sv``, used for ``u_lane2`` alone in the top and for the lane
itself in the lane bench. All twelve runs of each bench then failed on the
read count, with every band correct up to that point. The top's runs failed
at the end of their first stream and the lane's at the end of the run. The
``workload5`` and ``workload`` runs ended with::

  BENCH FAIL workload5: top_workload5: 351936 matrix macro reads, 309204 expected for 2454 5x5 and 0 4x4 superpixels (at 53332.444 ns)
  BENCH FAIL cycle 3540: 7036 matrix macro reads since the last reset, 6704 expected for the superpixels taken

Without the mutant every run passes.
``signoff run signoff/mandolin_lane.toml --only design,bench -j 2`` and the
same command on ``signoff/mandolin_top.toml`` passed all twelve runs of each
bench (design and bench PASS, SIGNOFF PARTIAL), with 0.38 s of simulation for
the lane and 38.5 s for the top on a loaded machine. Our own Verilator builds
of both benches also passed every run from random start states
(``+verilator+rand+reset+2``) and from all ones. The gate-level runs
(``--only gatesim``) were not repeated with the count, because this checkout
held no netlist.

Mutants and coverage
====================

The ``signoff`` mutants check draws 30 mutants over all modules and 20 in
control logic, and the benches must catch 26 and 14 of them. The continuous
integration runs it at every level, together with line and branch coverage.
A survivor is answered with a better test, never by a change of the design.

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
     - mutants
     - control mutants
   * - lane
     - 100%
     - 100%
     - 29 of 30
     - 20 of 20
   * - engine
     - 100%
     - 100%
     - 30 of 30
     - 20 of 20
   * - top
     - 100%
     - 100%
     - 29 of 30
     - 19 of 20

The lane and engine rows come from
``signoff run signoff/mandolin_lane.toml --only design,bench,coverage,mutants -j 3``
and the same command on ``signoff/mandolin_engine.toml``, at commit b37045a,
with the engine bench's stray swaps in. Both drew the same mutants at the same
places as the runs before. ``signoff/mandolin_lane_eco.toml`` on the patched
copy gives the lane's figures, with the same survivor as its mutant 7. The
benches' runs took 0.3 s (lane) and 0.9 s (engine) of simulation. The top's
row comes from the same command on ``signoff/mandolin_top.toml`` at
commit b0dfe13, which drew the same 50 mutants as the run before it. The
decoder's idle count, a survivor until then, is now caught by the short
packets of the ``config`` run. The top's twelve runs simulate 969 us and took
35.6 s together on a loaded machine, against 26.5 s for 967 us in the run
before. The same command on ``signoff/mandolin_top_eco.toml`` at commit
43784ef, on the patched copy, also gives 29 of 30 and 18 of 20, with 100% of
lines and branches, and the same three survivors as the top. The gate-level
runs (``--only gatesim``) of the engine and the top pass with the new benches,
on the netlists of engine 10 and top 11. The top has two coverage exclusions,
each with its reason in ``signoff/mandolin_top.toml``.

Lane 2's matrix read enable held on (``busy`` stuck at 1 in ``busy ||
start``, ``mandolin_lane.sv`` line 287) survived the top's run at b0dfe13.
The macros then also read in idle cycles, which reach no port and cost only
power. It is now caught by the read count (see Matrix reads), which fails
every top run on it. ``signoff run signoff/mandolin_top.toml --only
bench,mutants -j 2`` on the tree of commit 875fde3 drew it again (control
mutant 97) and marked it caught, by the ``reset_pix`` run with seed 12. That
run gave 29 of 30 and 19 of 20 (SIGNOFF PARTIAL, bench and mutants PASS, 937
s for the mutants), which the top's mutant columns above now show. Its two
survivors are the gatherer flags below. The top's coverage columns still come
from the run at b0dfe13.

Survivors
---------

We worked each survivor through the specification and the RTL. None of them
can be caught by a test written from the specification, so each stays a listed
miss of the check, with its reason below. As a cross-check we built the lane
and top benches on the mutated design that the runs above wrote, with a
scratch copy of each bench (not committed) that hashes every port in every
cycle, and ran all twelve runs of each with and without the survivor.

- Top, two gatherer group flags: ``group_first[0]`` set whenever the flags of
  parity 1 are written (``superpixel_gatherer.sv`` line 262), and
  ``slice_group_first`` stuck at 1 (``gatherer_slicer.sv`` line 336), which
  rewrites a group's flags with each of its slices instead of the first. The
  dispatcher reads ``group_first`` when it starts a group, and ``group_last``
  and ``group_end`` when it has read the whole group. A write of group k+1
  waits for the read at the same index of group k, so the first slice of group
  k+1 is written only after the dispatcher has started group k, and group k+2,
  which shares group k's parity, writes its flags before it can start. This
  holds across frames too, because a restart at stride 1 needs the line buffer
  drained, so every earlier group has been started. All slices of a group
  carry the same frame flags, and a frame cut sets ``group_end`` only for the
  group before the one being written, after its last slice is written. So
  neither mutant changes a flag value at the time it is read, whatever the
  frames, cuts, packets, resets, output stalls or clock ratio. The check's
  proof did not decide either one within its time limit. The twelve top runs,
  and the same runs with every seed moved by 100 (other gaps, output holds and
  clock phases), gave the same port trace with and without each mutant.
- Lane, entry 13 of the band buffer clocked on the falling edge (the clock
  inverted at pin ``CLK`` of ``u_band_buffer.g_entry[13].u_gate.u_icg``,
  ``clock_gate.sv`` line 9). The entry then takes its band in the middle of
  the write cycle instead of at its end. Its gate enable, band and last flag
  all come from rising-edge registers (``close_stage[6]``, ``last_stage[6]``,
  the rounding flops and the write pointer), so no input reaches the entry
  within a cycle, and the time in the cycle at which inputs change makes no
  difference. The early value can reach ``band_data`` only if the entry is
  read in the cycle in which it is written, which needs 32 bands in the
  buffer and one more in the pipeline. The band reservation holds every band
  from its superpixel's accept until it has left the port, and a superpixel
  is accepted only with room for all of its bands, so the buffer and the
  pipeline never hold more than 32 together. Only ``scan_en`` reaches the
  entry's clock directly, through the gate's test enable, and it is 0 in
  functional operation. The bench copy also applied its inputs at 0.1, 0.5
  and 0.58 of the period after the rising edge, the last within the input
  budget of 60%. All twelve lane runs gave the same trace with and without the
  mutant at each of the three, while the entry took its 28 writes of the
  ``fill`` run with seed 5 on the falling edge. The ECO lane shows the same
  mutant, with the same reason.
