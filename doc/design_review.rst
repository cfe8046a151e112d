=================================
Mandolin-SUE design review table
=================================

The plan was reviewed before design work by reviewers who had no part in it
and who saw only the requirements and the plan. They worked concrete cases
through it and reported faults they could show. A second round read the
plan and the requirements again and added cases C1 to C5. The table keeps
each finding, its severity, the fix and the test or run that covers it.
Where the test is still to be written or run, the last column says so.

First round
===========

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - The merge drained one band port at a time. Every pixel becomes one
       band, so 1.6 Gpixel/s needs 1.42 bands per core cycle, and one band
       per cycle caps the block at 1.125 Gpixel/s. The lanes' buffers fill
       and ``s_axis_tready`` falls for about 30% of each frame.
     - serious
     - The merge reads all four band ports every cycle into an assembler per
       lane and sends whole beats in dealing order. The assembler holds four
       beats since V4.
     - Top runs ``workload5`` and ``workload4``: 2,048-pixel lines at the
       sensor peak with no blanking, ``stall_beats`` 0 and
       ``pixel_rate_mpix`` at least 1600.
   * - R2
     - A common tile swap fired while lanes still read the old matrix, or
       deadlocked on a one-superpixel last tile.
     - serious
     - Each lane swaps when it accepts the first token of a tile, only with
       its ready flag set, and pulses ``cw_swap``. The engine starts the next
       matrix after all four swaps. Lanes with nothing in a short tile get an
       empty token.
     - Top run ``tiles``: neighbouring matrices differ in every entry,
       409-superpixel rows, random output holds at every beat of a tile's
       second superpixel. Engine run ``workload``: ``matrix_cycles`` at most
       125 with the round trip in.
   * - R3
     - Configuration took effect at the decoder's start of frame, while the
       lanes still worked on the previous frame's last row.
     - serious
     - The configuration is captured at the start of frame and travels with
       the data to the engine, the lanes and the merge.
     - Top run ``config``: back-to-back frames that change rounding
       position, grid steps, row length and mosaic.
   * - R4
     - The working register turned over one cycle before the last pixel
       select, so band 24 (5x5) or band 15 (4x4) of every back-to-back
       superpixel used the next superpixel's pixels.
     - serious
     - Pixels are selected in the read cycle into an operand register, and
       the next superpixel is accepted in the cycle that reads its word 0.
     - Lane run ``workload``: back-to-back superpixels with distinct pixels,
       bands 24 and 15 against the model, ``superpixel_cycles`` at most 63
       and ``latency_cycles`` at most 71.
   * - R5
     - A reset of one domain alone broke the asynchronous FIFO: stale beats
       were read or entries overwritten, and the port accepted beats while
       the decoder was in reset.
     - serious
     - Each reset reaches both domains and clears both pointers.
       ``s_axis_tready`` is low until both domains are out of reset and the
       pointers agree. The minimum reset length is 20 ns.
     - Top runs ``reset_core``, ``reset_pix`` and ``reset_both``: each reset
       alone and both together at 20 ns, in mid-traffic, from a random
       start, across a pointer transfer, with an access in the first cycle
       after release.
   * - R6
     - A cut frame or a line of the wrong length hung the in-place line
       buffer or shifted every later row.
     - serious
     - The gatherer pads a short line, drops the excess of a long one and
       closes a cut group with zero lines.
     - Top runs ``lines`` and ``cut``: lines 8 pixels short and long in each
       line position, frames cut after each line of their last group, each
       followed by a good frame.
   * - R7
     - Eleven or twelve multiply-accumulates could not be fed from the two
       64-bit matrix macros.
     - minor
     - ``NUM_MACS`` stays at ten, held by an elaboration check.
     - Trial synthesis at ten, lane ``superpixel_cycles`` of 63.

Second round
============

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - C1
     - A cut frame leaves a prefetched matrix in the lanes. The next frame's
       first tile finds the ready flag set and uses it, and every later tile
       is one matrix off until a core reset.
     - serious
     - ``cw_done`` carries ``cw_first`` for a frame's tile 0. At
       ``cfg_start`` the engine rewrites the half that no lane reads, and a
       lane accepts a token with ``sp_frame`` only once its ready matrix is
       tagged first.
     - Top run ``cut``, engine run ``cut``, lane run ``stale``.
   * - C2
     - A coefficient packet after an incomplete superpixel row waited for a
       matrix that could only come after the group was closed, which needed
       the start of frame queued behind the packet. The input hung.
     - serious
     - Any packet ends an open frame as a start of frame does. The decoder
       then waits only until the gatherer holds no data and the engine is
       idle.
     - Top run ``cut`` (packet after an incomplete row, then a good frame).
   * - C3
     - Nothing marked a frame's end, so the merge could not set
       ``m_axis_tuser[1]`` on the last beat of a capture's last frame, and
       the decoder could not tell which matrix was a frame's last.
     - serious
     - The configuration carries the superpixel rows per frame. The gatherer
       drops surplus lines and flags the frame's last superpixel, and it
       sends ``cfg_end`` to the engine.
     - Top runs ``workload5`` and ``cut`` check ``m_axis_tuser[1]``.
   * - C4
     - A reset synchronizer's output fell asynchronously into flops with a
       synchronous reset, so a FIFO pointer could clear in part.
     - serious
     - Each synchronizer output passes two plain flops before any use, so
       both edges of the reset are synchronous.
     - Top runs ``reset_core``, ``reset_pix`` and ``reset_both``, and the
       reset crossing in sign-off.
   * - C5
     - After a reset the decoder dropped everything until a start of frame,
       losing configuration and coefficients, or took the rest of a cut
       packet as a new header.
     - serious
     - A packet's first beat carries ``s_axis_tuser`` = 2'b11. After a reset
       the decoder accepts packets from such a beat and pixels from the next
       start of frame.
     - Top runs ``reset_core`` and ``reset_both``: configuration and
       coefficients resent after the reset. Top run ``reset_pix``: a packet
       cut by a ``pix_rst_n`` reset, with its remaining beats sent on.

Changes found while writing the specification
=============================================

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - S1
     - The plan held a further configuration packet until the pending one
       was taken. Two configuration packets in a row, followed by a frame,
       then hang: the second waits for a start of frame that is queued
       behind it.
     - serious
     - The gatherer captures the pending configuration at each start of
       frame and keeps one copy per frame in flight (at most two, because a
       group's writes wait for the previous group's reads). A later
       configuration packet simply replaces the pending one.
     - Top run ``config`` sends two configuration packets in a row.
   * - S2
     - With ``cfg_end`` sent right after a frame's last token, the next
       frame's ``cfg_start`` could follow before the lanes had swapped to
       the old frame's last matrix. The engine took that matrix for an unused
       prefetch and wrote the new tile 0 over it.
     - serious
     - The dispatcher sends ``cfg_end`` only once every lane has returned the
       credit of its last token of the frame.
     - Top runs ``reset_core`` and ``reset_pix`` with back-to-back frames
       (case ``top_reset5``) and the ``config`` and ``cut`` runs, which
       failed before the fix.
   * - S3
     - Trial synthesis of the engine with sixteen interpolators gave 40,520
       cells, over the engine's limit of 38,000 before any placement
       buffers.
     - serious
     - Eight interpolators take each class word in two halves over two
       cycles, with an 8-to-10 gearbox. A 5x5 matrix takes 89 cycles, within
       the 125 allowed.
     - Engine run ``workload`` (``matrix_cycles`` 89) and the top workload
       runs at 1600 Mpixel/s. The review below found that this is not enough
       for narrow rows (V4).

Review of the changes S1 to S3
==============================

One reviewer who had no part in S1 to S3 worked cases through them from the
requirements, the plan and this specification, and ran them on the RTL and
the reference model. These were found.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - V1
     - S1 holds with more than two frames in flight only because a third
       start of frame waits until the dispatcher has copied the previous
       frame's configuration. The specification gave another reason.
     - minor
     - The specification names that wait.
     - Thirty back-to-back one-row frames of one superpixel (review run).
   * - V2
     - 4x4, S = 8, four rows, three rows sent and then a packet, no input
       gaps. Line 3's last slice still waits for a slot when the break
       arrives, so the gatherer closes the group as cut and flags it as the
       frame's last. Its last beat carries ``m_axis_tuser[1]``, where a cut at
       a group boundary gives none. The ``cut`` run fails so with 4 of 10
       seeds.
     - minor
     - A group whose last line has seen ``tlast`` is not closed as cut.
     - Top run ``cut`` passes seeds 1 to 40 after the fix. The committed
       seed passed before the fix too, so CI needs a case that fails the old
       RTL at any seed.
   * - V3
     - The interface said that the engine waits at ``cfg_start`` for lanes
       that have not swapped. It waits only if some lane has swapped, and
       overwrites the matrix if none has, so it relies on the dispatcher's
       rule of S2.
     - minor
     - The interface states both outcomes and the rule.
     - Engine run ``late`` covers the partly swapped case.
   * - V4
     - 5x5 at the sensor peak with rows of 42 to 73 superpixels: lanes 1 to 3
       wait for band buffer room behind the merge's dealing order, a tile's
       swaps spread over about 42 cycles, and with the 89-cycle matrix the
       tile takes about 131 cycles against 126. S = 49 gives 1,529 Mpixel/s
       with 286 stall beats.
     - serious
     - The merge's assembler holds four beats per lane, a whole 5x5
       superpixel, so the lanes' buffers drain at once and the swaps stay
       aligned. It costs 1,785 cells at the top.
     - Top run ``workload5`` holds the case ``top_narrow5`` (S = 49, two
       frames of 24 rows): 1,529 Mpixel/s and 286 stall beats before, 1600
       and 0 after. S = 41 to 65 and 409 also run at full rate now.
   * - V5
     - 5x5 rows of 9 to 41 superpixels with a one-superpixel last tile stall
       at the peak even with a 70-cycle matrix, because the short tile's
       turnaround exceeds the row's input slack. The specification derived
       its margin for 2,048-pixel lines only.
     - minor
     - The specification states the narrowest row that runs at full rate:
       S = 34 for 5x5 and S = 5 for 4x4.
     - Sweeps of S at the sensor peak after the fix of V4 (RTL simulation,
       not a committed run).

Layout round
============

The top's first global route showed a fault of the plan's floorplan. Its fix
changed the lane's interface, so the change was reviewed by a reviewer who
had no part in it, with the requirements, the plan, the changed documents and
the commits. The review found no serious fault and the three minor ones
below the first row.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - L1
     - The 300-bit dispatch bus, the broadcast and the band returns need
       about 735 wires across the spine at x = 150 um, where about 650
       tracks exist. Global route of the placed top overflowed by 63,710
       gcell edges after 2 iterations, and by 15,035 with no reserve on any
       layer.
     - serious
     - The dispatcher sends a superpixel over a 60-bit bus in five beats,
       with a shift strobe per lane and the load strobe and flags on the
       last beat. The wires across x = 150 um fall to 495.
     - Top bench, all runs at 1600 Mpixel/s with 0 stall beats; lane runs
       ``basic`` and ``reset`` with slices, gaps and a reset in mid-token; a
       global route of the old placement with the freed wires cut reached 0
       overflow at the flow's settings.
   * - L2
     - The top's cell count in the specification predates the serializer's
       240-bit shift register (17,921 cells at synthesis after the change).
     - minor
     - The specification and README give the new figure.
     - Top synthesis log.
   * - L3
     - The narrowest full-rate rows (5x5 S = 34, 4x4 S = 5) rest on a sweep
       that is not committed, so a regression there would pass CI. The
       review's sweep gave the same rates before and after the change (S =
       33 stalls 28 beats, S = 34 runs at 1600 Mpixel/s; 4x4 S = 4 stalls 7
       beats, S = 5 runs at full rate).
     - minor
     - Workload cases at S = 34 and 4x4 S = 5 join the top bench.
     - Top runs ``workload5`` (case ``top_narrowest5``) and ``workload4``
       (case ``top_narrowest4``), at 1600 Mpixel/s with 0 stall beats.
       Copies at S = 33 and 4x4 S = 4 fail the bench.
   * - L4
     - The routability record and this table were not yet committed when
       the specification cited them.
     - minor
     - Both are committed with the change.
     - None needed.

Closure round
=============

Faults found after RTL freeze. Each changes the frozen RTL only where no
change of the flow can fix it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - F1
     - The top's own ``core_clk`` flops filled four chains of 1,175 and 1,176
       flops in top 6, over the 1,000 that the scan plan allows (own scan
       shift check).
     - serious
     - A fifth ``core_clk`` chain at the top (``TOP_CORE_CHAINS`` = 5), with
       one more ``scan_in`` and ``scan_out`` pair, 27 in all. The
       ``pix_clk`` chains move to ports 25 and 26.
     - The floorplan check's scan chain items and the scan shift run
       through every chain of the top's final netlist.
   * - F2
     - With ``s_axis_tvalid`` held high and ``pix_rst_n`` low for 20 ns from
       3.2 ns before a ``pix_clk`` edge, beats were handed over at the first
       three ``pix_clk`` edges after the assertion, and all three were lost.
       ``core_rst_n`` alone did the same at 4.9, 9.9 and 14.9 ns.
       ``s_axis_tready`` was the FIFO's ``wr_ready``, which only the write
       side's synchronous reset clears, at the third ``pix_clk`` edge.
     - serious
     - ``s_axis_tready`` is gated by the second stage of both pixel-side
       reset synchronizers, which the raw reset clears asynchronously. A beat
       offered during the reset waits and is taken after it.
     - Top runs ``reset_pix`` and ``reset_core`` assert each reset alone at
       10 points over the ``pix_clk`` period with beats offered at full rate,
       and fail on any beat taken in reset. The RTL without the fix fails
       them with three beats at each point.
