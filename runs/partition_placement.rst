===========================
Lane and engine placement
===========================

Both partitions are placed at SS with scan flops, the RTL's clock gates, 5%
OCV (10% on the macros), the clock uncertainty and ideal clocks. Both meet
setup, and the worst path of each is the synchronous reset from its port.

Sizes
=====

We set each partition's height from the top's outline and let its width
follow from the planned utilization. The top floorplan record derives the
500 x 250 um outline. The lanes fill the upper-left quarter above the spine,
and the engine fills the lower-left quarter under it.

At the planned 49 um the lane was 133.4 um tall at 46%, so four lanes and the
spine would not fit a 125 um quarter. We kept the area and let the slab widen
instead.

.. list-table::
   :header-rows: 1

   * - level
     - cells after synthesis
     - estimate
     - cell and macro area (um2)
     - outline (um)
     - utilization
   * - lane
     - 15,387
     - 23,000
     - 2,825
     - 52.70 x 123.66
     - 46%
   * - engine
     - 25,983
     - 19,000
     - 12,064
     - 213.84 x 111.78
     - 52%
   * - top, own cells
     - 15,204
     - 11,000
     - 2,789
     - L of 500 x 250
     - 47%

The heights leave a 1.08 um core margin in the top (lane: 125 - 1.08 um, cut
to 450 rows, engine: 113 - 1.08 um, cut to 406 rows). The cell counts include
the tie cells and port buffers of synthesis. The engine is 37% over its
estimate and the top's own logic 38% over, both within their cell limits.

Placement results
=================

.. list-table::
   :header-rows: 1

   * - level
     - worst setup (ps)
     - worst register to register (ps)
     - hold, ideal clocks (ps)
     - SLVT cells
     - area after repair
   * - lane
     - +2.4
     - +150.6
     - -7.6
     - 0
     - 2,912 um2, 47%
   * - engine
     - +33.6
     - +59.7
     - -7.4
     - 1
     - 12,274 um2, 53%

Hold is not repaired before the clock tree is built, so the hold column only
shows that nothing is far off.

Worst paths
===========

- Lane, +2.4 ps: ``core_rst_n`` to ``last_stage[4]`` and the band buffer's
  write flags. The port drives 44 synchronous resets through one inverter,
  two buffers and a NOR (296 ps after the 533.3 ps outside). The port's
  own load is 51.6 fF, which costs 116 ps at the driver. A flop on the
  top's side of the reset pipeline next to each lane's pins keeps the
  outside short, and a register inside the partition would give the full
  355 ps.
- Lane, register to register, +150.6 ps:
  ``g_group[5].u_multiply.g_product[0].negative[3]`` to
  ``g_group[5].u_multiply.sum[10]``, 14 cells through the Booth product
  sum. Nothing in the lane is near the goal.
- Engine, +33.6 ps: ``core_rst_n`` to ``g_lerp[5].u_lerp.upper``, the same
  reset fanout (39 loads at the port).
- Engine, register to register, +59.7 ps:
  ``g_lerp[2].u_lerp.final_carry_q[6]`` to ``u_gearbox.buffer[131]``, 17
  cells. The interpolator's final carry chain (ten MAJ stages) runs
  straight into the gearbox's select. It is the first path to watch once
  the tree and routing are in.

Floorplan check
===============

``flow/check_floorplan.tcl`` passed on both placed databases (outline,
utilization, SLVT share, macros, keep-outs, pin sides, layers, scan flops,
scan enable and chains). To see it fail, we moved ``band_valid`` of a copy
of the placed lane to the left edge::

  FAIL pin sides: 472 pins on bottom up to M6, misplaced: {band_valid (left)}
  FAIL mandolin_lane placed: 1 failed

and the check exited with 1.

The flow's own failure checks were each seen to stop ``make ci-flow`` in a
scratch checkout:

- a ``get_ports`` of a port that does not exist in the lane's constraints:
  ``[WARNING STA-0366] port 'no_such_port' not found.``, then make stopped
  at global placement;
- the lane's output delays removed: ``check_setup reports problems``
  (``There are 24 output ports missing set_output_delay.``);
- the M2 to M5 connection left out of the grid:
  ``[ERROR PSM-0069] Check connectivity failed on VDD.`` at the floorplan.

From a clean checkout, ``make ci-flow`` took 2 min 2 s with 4 threads,
synthesis and the unpacked kit libraries included.

Not checked
===========

- No clock tree, routing, hold repair or FF corner yet.
- The macros have a typical view only, so paths through them are estimates.
- ``signoff run --early`` on the lane's global placement passed lock,
  placement (taps), exceptions and constrained. Its sdc check failed only
  because the lane's configuration gives no port budgets yet.
