==================================
Top ECO: full-scale flag on RTL
==================================

The second ECO returns a sticky flag in ``m_axis_tuser[2]`` on a frame's last
beat, set when any band of the frame leaves as 16'hFFFF. This record covers
the RTL, specification, model, vectors and bench patch in
``eco/top_fullscale/``, its checks on the patched copy and the resynthesis.
The layout stage on top 6's routed database has not been run yet.

Where the compare goes
======================

The natural place for the compare is the beat on its way into the output
register, so that ``m_axis_tuser[2]`` is a register like its neighbours. Top 6
leaves no room there. From ``6_final_setup_ss.rpt`` of top 6::

  Startpoint: u_merge.g_lane[1].u_lane.read_beat[0]$_SDFF_PN0_
  Endpoint: m_axis_tdata[121]$_DFF_P_
                              49.4   slack (MET)

A 128-bit compare and an OR tree add four or five gate levels, about 100 to
150 ps at SS, to a path with 49 to 58 ps left. The port side has room. A
timing run on top 6's final database and parasitics at SS (a scratch script,
not committed) gave::

  Endpoint: m_axis_tuser[0] (output port clocked by core_clk)
        249.2   slack (MET)
  Endpoint: m_axis_tdata[31] (output port clocked by core_clk)
        308.7   slack (MET)

So we compare the beat that sits in ``m_axis_tdata``. A one-bit register
``u_merge.frame_full`` ORs in every beat as it is taken and restarts at a beat
with ``m_axis_tuser[0]``, and the port is ``m_axis_tuser[1] & (frame_full |
full-scale band on the port)``. Frames are at least two beats long, so a
frame's first beat is never its last. ``frame_full`` needs no reset, because
the first beat after any reset is a frame's first. The patch states in the
specification and the interface what the flag does on cut frames and after
each reset alone.

Tests
=====

- ``tests/gen_cases.py`` writes ``top_fullscale``: 5x5 and 4x4 frames at
  F = 0 whose matrix puts chosen superpixels on exact band values. The
  frames have a full-scale band only on the first beat, only on the last
  beat (saturated from 70,000), nowhere (every band one bit short of
  16'hFFFF), once in each of the eight slots, and in a frame that a start of
  frame cuts inside a group and at a group boundary.
- ``tests/gen_reset_cases.py`` gives frame A of both reset cases one
  full-scale band and frame B none, so each cut of A that the pixel reset
  runs check carries or drops the flag, and B shows a flag that leaks.
- The bench also checks ``m_axis_tuser[2]`` from the bands it takes, apart
  from the vectors, and prints how each flag was set.
- ``tests/test_model.py`` checks the flag in every top vector file from the
  bands alone, and that ``top_fullscale`` holds every kind of frame above.

Results
=======

All figures are from the patched copy of the current tree, built by
``make eco-top-fullscale`` with ``eco/top_fullscale/top_fullscale.mk``.

.. list-table::
   :header-rows: 1

   * - check
     - frozen design (top 6)
     - ECO copy
   * - ``m_axis_tuser[2]``
     - tie cell, 0
     - flag
   * - model tests
     - 18 passed
     - 20 passed
   * - top bench on RTL, own runner
     -
     - 12 of 12 runs pass
   * - ``signoff run --only design,bench``, partitions as RTL
     - pass (top 6 sign-off)
     - PASS, 16 of 16 items, 29.0 s of simulation
   * - flagged last beats in the runs
     -
     - 112 set (2 by the first beat alone, 2 by the last beat alone), 267
       clear
   * - ``signoff run --only coverage``, partitions as RTL
     - 100% of lines and branches
     - PASS, 1,111 of 1,111 lines and 460 of 460 branches
   * - cells at synthesis
     - 17,921
     - 17,942
   * - cells in the flag's cone
     - 1 (tie cell)
     - 47, one of them a flip-flop

The cone was counted by walking the resynthesised netlist back from
``m_axis_tuser[2]`` and ``u_merge.frame_full`` to the registers that feed
them. It holds 26 OR4 and 9 OR5 cells, which read the flops' QN pins, and 12
others. The whole top grew by only 21 cells, because ABC mapped other logic
differently, and the layout stage takes over the cone alone. Its 47 cells
stay within the budget of 100 before that stage adds scan and buffers.

The bench was seen to fail on two wrong designs, built in scratch copies:

- The frozen RTL with the patched bench fails the cut, ``reset_pix`` and
  ``lines`` runs at their first flagged frame (tuser 010 for 110).
- A ``frame_full`` that never restarts fails the cut run at output beat
  3,983 and ``reset_pix`` on ``top_reset4`` at beat 139, and passes
  ``lines``.

``test_full_scale_vectors`` fails on the frozen tree's vectors at
``top_config.out.hex``.

Not run or open
===============

- The lane's rounding ECO had no patch in ``eco/lane_rounding/`` when these
  runs were made, so the copy has the base lanes. The make rule applies that
  patch first once it exists, and the runs must then be repeated.
- The layout stage, equivalence, the frozen-layout comparison, timing, scan
  shift and the four-state run of the ECO are not run. ``[frozen]`` names
  the tie cell ``_27512_`` of top 6's database, which changes when the base
  top is built again.
- Mutants of the ECO copy were not run.
- ``doc/integration.rst`` and ``doc/verification.rst`` are not in the patch.
