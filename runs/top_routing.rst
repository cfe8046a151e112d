===========
Top routing
===========

Top 5 is the top's first pass from placement to GDS on the routed partitions'
hand-off views (lane 7, engine 5), with the sliced dispatch bus. It is a
measured first pass and not a closed one: the detailed route was started
outside the flow's timing gate on purpose, and hold was not repaired after
the clock tree, so that sign-off could read the whole top.

Placement and clock tree
========================

Placement gave +79.2 ps at SS with ideal clocks at 48% utilization. The tree
took the eight line buffers' clock pins off the root as at the partitions,
and kept the five partition clock pins on the tree builder's macro tree,
which balances them by the insertion delay that their views give.

Two of the flow's own constraints misled repair at the top and were changed
(``flow/timing_setup.tcl``, the top's SDC):

- With ``test_mode`` free, removal checks of -15.9 ns appeared on the
  ``pix_clk`` reset synchronizers. ``test_mode`` is static in every mode and
  now stays at 0 in the flow.
- The scan enable's multicycle counted in ``pix_clk`` periods on the
  ``pix_clk`` registers, which asked for 15 ns of hold. Hold repair then
  strung about 100 buffers on ``scan_en`` and took setup to -318 ps. The
  multicycle now counts in ``core_clk`` periods (``-start``).
- Repair had split the scan enable into a chain of 40 slew buffers (4.2 ns).
  The top's SDC now limits fanout to 40, and repair builds a tree.

::

  4_cts.log, after the fixes
  corner ss: setup 3.5 ps, hold -148.2 ps
  corner ff: setup 205.1 ps, hold -101.8 ps

The tree is the weakest part of the pass. Registers are clocked from 330 ps
(the merge) to about 700 ps (the decoder), because the builder put up to 19
delay buffers at the top of the register tree to match the partitions'
insertion. The line buffers hang below one leaf and reach 809 ps. The
``pix_clk`` tree took 120 ps at FF against the ``s_axis_`` inputs' 0 ns
minimum delay, so every input bit needs about 120 ps of hold buffers, and
hold repair ran over 25 minutes at global route without converging. The top
therefore routes with no hold repair after the tree (``hold_rounds 0``).

Global route
============

The spine routed. The first route converged after 14 extra iterations with no
overflow on any layer, against 63,710 overflowed gcell edges before the
dispatch change:

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             1242939        133798           10.76%             0 /  0 /  0
  M4             1165181        101925            8.75%             0 /  0 /  0
  M6              943766         95985           10.17%             0 /  0 /  0
  Total          7079614        477896            6.75%             0 /  0 /  0

Setup read -41.7 ps at SS before repair and +1.2 ps after it. The full route
that follows repair then left the engine's input nets from the decoder on
detours (one buffer driving a net for 1.1 ns), and setup read -826 ps:

::

  route gate: setup -826.0 ps, hold -152.6 ps
  Error: route_detail.tcl, 21 timing at global route is too far from closure for detailed routing

The worst paths all end at ``u_engine`` inputs (``ld_data``, ``cfg_row_length``).
They also start from registers clocked about 140 ps after the engine's own,
which the tree's balance sets. We routed anyway (``setup_gate -1000``) to
measure the top.

Not done
========

Detailed routing of top 5 started at 03:02 with 8 threads. Its first pass
left 11,856 markers, and the optimization passes took them to 1,779, 1,465,
227 and 89 by 04:21, when the session ended and stopped the run. The top
therefore has no routed database, GDS or hand-off views yet, and its
sign-off, flat timing, the top's own checks (SLVT share, clock tree, IR
split) and the scan shift through the top's chains have not run on a routed
top. The next session restarts from ``5_global.odb``.

The next pass needs, in this order:

- A clock tree that balances the top's registers against the partitions'
  own trees without a delay chain at the register tree's root, and a short
  ``pix_clk`` tree, so that hold at the ``s_axis_`` inputs and the merge's
  scan paths can be repaired.
- Repair with the incremental router after global route, so that nets that
  repair did not touch keep their first routes.
- Buffers on ports with a single load that is not a register (the lane's
  ``sp_shift``), which changes the tree stage of every level.
