===============================
Top supply grid and static drop
===============================

The top's grid (``flow/grid_top.tcl``) now has these layers above the
partitions' pins:

- M8 and M9 straps of 2 um, the deck's widest, at a pitch of 6.25 um for
  each rail (an eighth of the 50 um bump pitch). A VSS and a VDD strap stand
  1.5625 um either side of every bump column (M9) and bump row (M8), so each
  bump lands on its own rail's strap near its centre.
- M7 straps of 0.544 um, 1.35 um apart for each rail, over the engine and
  over each line buffer. A VSS and a VDD strap stand 0.32 um either side of
  the block's centre line.
- M7 elsewhere as before (0.544 um at 10.8 um), so the spine and the lanes
  keep the straps they had.
- Each line buffer has M5 straps of its own, which meet its M4 pins in full.

At our calibrated figure the top drops 1.81% on VDD and 1.78% on VSS, both
at the engine's centre, against the top's 2.0%. The 1.5% that we aimed at
needs a change in the partitions' grid, given below with its figure.

Method
======

Each figure here is ours unless it names the top 6 sign-off. We ran
OpenROAD's ``analyze_power_grid`` (2 threads) on a copy of top 6's
clock-tree database (``build/mandolin_top/4_cts.odb``). The run used
sign-off's layer resistances and its power for each instance, read from top 6
sign-off's ``power/instances.tsv``, with the engine at its own run's
75.2 mW and 2 mW added to each line buffer, 124.1 mW in all. Each bump was fed
at its feed points as 1.6 um squares on M9, as sign-off does. For every
variant, pdngen built the grid again on that database after
``global_connect``, and ``scripts/power_sources.tcl`` gave the feed points.
Top 6's own grid, built again the same way, read 6.80% (VDD) and 6.69%
(VSS). Top 6 sign-off read 6.80% and 6.70% on the routed database. Feeding
each bump over the full 2 um strap width instead of 1.6 um changed no figure
by more than 0.01%.

To find where the voltage is lost, we set the resistance of each level to
nearly zero, from the bumps down, one level at a time. The fall in the worst
drop at each step is that level's share.

Cause
=====

The solver draws a hardened block's whole current at the block's centre, at
one node on each supply pin strap. The engine's 107 mA (75.2 mW) therefore
leaves the top's grid on a vertical line at x = 142.008 um. On top 6's grid
each of the engine's 21 VDD straps (0.288 um M6) took 3.7 to 9.2 mA to that
line from the nearest M7 straps, 8.24 um to its left and 2.56 um to its
right. For one strap the current file read::

  M6,133.7680,57.3270,M6,142.0080,57.3270,1.907e-03
  M6,142.0080,57.3270,M6,144.5680,57.3270,2.324e-03

The line buffers are lumped the same way (5.2 mW each), and they read 2.73%
(VDD) and 3.53% (VSS). The lanes do not count, because top 6 sign-off gave
them 0 W (see below).

.. list-table:: Share of each level in the worst drop at the engine's centre
   :header-rows: 1

   * - level
     - top 6 grid, VDD (%)
     - new grid, VDD (%)
     - new grid, VSS (%)
   * - M9
     - 2.05
     - 0.86
     - 0.90
   * - V8
     - 0.08
     - 0.11
     - 0.10
   * - M8
     - 1.49
     - 0.53
     - 0.46
   * - V7
     - 0.11
     - 0.07
     - 0.07
   * - M7
     - 1.05
     - 0.07
     - 0.08
   * - V6
     - 0.14
     - 0.17
     - 0.17
   * - M6 (engine pins)
     - 1.88
     - 0.00
     - 0.00
   * - total
     - 6.80
     - 1.81
     - 1.78

Top 6's grid lost the voltage in three places:

- Along the engine's M6 pins, from the 10.8 um M7 pitch to the centre line.
- In M7, M8 and M9, which gave each rail only 5% to 8% of their area
  (0.544 um at 10.8 um, 1.6 um at 20 um).
- Where the bumps land. At a 20 um M9 pitch a bump landed up to 6.72 um
  (VDD) or 9.92 um (VSS) from its site. The VSS bump at (75, 50) fed the
  strap at x = 65.08 um, outside its 16 um pad.

The engine's SRAM banks matter here only through the engine's power (62 of
its 75 mW), since the top sees the engine as one load.

Variants
========

Every variant was built on the same database and fed at its own bumps'
points. The worst drop of each rail is shown.

.. list-table::
   :header-rows: 1

   * - variant
     - change from the row above
     - VDD (%)
     - VSS (%)
   * - top 6
     - M8 and M9 1.6 um at 20 um, M7 0.544 um at 10.8 um
     - 6.80
     - 6.69
   * - t2
     - M8 and M9 2 um at 10 um, engine M7 at 5.4 um
     - 4.06
     - 4.46
   * - t3
     - engine M7 straps either side of its centre line
     - 3.49
     - 4.20
   * - t4
     - M8 at 6 um
     - 2.43
     - 2.84
   * - t5
     - M9 at 6 um
     - 2.28
     - 2.67
   * - t6
     - engine M7 at 2.7 um, 0.096 um between the pair
     - 1.84
     - 2.18
   * - t7
     - engine M7 at 1.35 um
     - 1.64
     - 1.97
   * - t8
     - M8 1.7 um at 5.556 um, on the VSS bump rows
     - 1.65
     - 1.92
   * - t9, t10
     - lanes with M7 at 1.35 um like the engine
     - pdngen failed
     - (PDN-0179)
   * - t11
     - M8 and M9 2 um at 6.25 um about the bump rows and columns, line
       buffers with their own M5 (2.7 um) and M7 (1.35 um)
     - 1.81
     - 1.78
   * - t12
     - line buffers' M5 at 5.4 um, as the core's
     - 1.81
     - 1.78
   * - t13
     - t12 without the line buffers' own M7
     - 1.81
     - 1.78 (buffers 1.67)
   * - chosen
     - t12 with the line buffers' grid 0.5 um above them, not 2 um
     - 1.81
     - 1.78
   * - chosen, wide engine pins
     - engine M6 pins 0.544 um (partition grid, model only)
     - 1.45
     - 1.46
   * - chosen, lanes at 29.5 mW
     - lanes at their own run's power
     - 1.84
     - 1.83
   * - top 6, lanes at 29.5 mW
     - lanes at their own run's power
     - 6.97
     - 6.82

In the chosen grid the line buffers read 0.75% (VDD) and 1.28% (VSS). The
top's cells read at most 1.08% and 1.12%. With the lanes at 29.5 mW, the
lanes read 1.43% and 1.71%.

Past t8 the bumps set the figure. M9 and M8 still hold about 1.4% of it,
the spread from the few bumps over the engine, although both layers already
give each rail a third of their area. M7 over the engine is 81% supply, so
only the engine's own pins are left to improve. We widened them from 0.288
to 0.544 um in the engine's abstract (pairs at the same 5.4 um pitch), and
the top then read 1.45% and 1.46%, because the pins carry current across the
engine beside M8 and take more cuts from M7. That is a change in
``flow/grid_partition.tcl``, which both partitions share. It raises their M6
supply from 0.672 to 1.184 um in every 5.4 um (12% to 22% of M6) and needs
both partitions built again. We have not made it.

Cost in routing
===============

- The spine keeps its M5, M6 and M7 straps exactly as they were.
- M7 over the engine and over each line buffer is now supply only. Top 6's
  router put no signal wire there (its 11 M7 wires lie in the spine and
  beside the inner corner, at x = 150 to 280 um and y = 110 to 125 um).
- The line buffers' M5 keeps the core's pitch, so M5 over them loses no
  track.
- M8 and M9 carry no signal (the top routes up to M7).

Bump model
==========

The bump model is unchanged:

- Bump sites at x = 25 + 50i um, with VDD at y = 25 + 50j um and VSS at
  y = 50 + 50j um, none over the notch: 35 VDD and 30 VSS bumps.
- Each bump feeds the nearest M9 strap of its rail at three points 6 um
  apart (y - 6, y, y + 6 um), as a 16 um pad would.

Only the strap positions changed. Every bump now lands 1.5625 um from its
site, VDD to the left and VSS to the right.
``signoff/mandolin_top.sources.toml`` was generated again from the new
floorplan. ``scripts/power_sources.tcl`` now stops when a bump's strap is
not under its pad. Run on top 6's floorplan, it stopped::

  Error: power_sources.tcl, 66 the VSS strap nearest to the bump at 75.0 50.0 lies at x 65.080, outside its 16 um pad

On the new floorplan it passed and wrote the committed file.

What was run
============

- ``flow/floorplan.tcl`` for the top, in a scratch folder, from top 6's
  netlist, with the new grid script (2 threads, 3 minutes). pdngen gave no
  warning and no error. Top 6's floorplan log has 110 PDN-0110 warnings
  (no M4 to M5 via at the pin ends of line buffers 4 and 7), and the
  buffers' own M5 removes them. ``check_power_grid`` found both nets in one
  piece, and ``flow/check_floorplan.tcl`` passed all 15 items.
- In the new floorplan V6 and V7 cuts stand 46 nm apart (the deck wants
  45), V8 cuts 74 nm (57) and V5 cuts 34 nm (33). Where the engine's M7 ends on the
  edge of an M8 strap, 39 V7 arrays have one row of seven cuts. Without the
  0.5 um reach above the line buffers, pdngen put V5 cuts of part width
  (2 x 2 cuts of 24 x 32 nm, 32 of them) where the core's M5 resumed across
  an M6 strap.
- ``signoff validate signoff/mandolin_top.toml`` read the new feed points.

Not run, and open
=================

- No sign-off ran on the new grid. Its ``ir`` check reads the routed
  database and the workload's power, so the top must be built again from the
  floorplan. ``make power-sources`` rebuilds the top's floorplan from the new
  script before it compares the feed points.
- DRC and LVS of the new grid were not run. Nor was routing over it.
- Top 6 sign-off gave the lanes 0 W, while their own run reads 29.5 mW. If
  sign-off counts them, the chosen grid reads 1.84% and 1.83% in our runs.
- Our figure rests on the solver drawing each block's current at its centre,
  as sign-off does. The engine's M7 is centred on that line. In silicon the
  engine's current spreads over its area, so the drop there would be lower.
- A clock buffer right of the engine (``clkbuf_leaf_32_core_clk``, x = 251.6
  um, y = 102.3 um) loses 0.75% in M1 to M5 alone, with every layer above
  set ideal.
- The 0.5 um reach of the buffers' grid depends on where the M6 and M8
  straps fall against the buffers' top edge. If the line buffers move, pdngen
  can again put vias of part width there without a warning.

Top 7
=====

Top 7 was floorplanned with this grid before its last change, with the line
buffers' grid reaching 2 um above them as before. The committed script is
that version, so that top 7 rebuilds from it, and top 7 therefore carries
the 32 V5 cuts of part width found above. The 0.5 um reach is the fix for
the next top run (``-halo [list $macro_halo $macro_halo $macro_halo 0.5]`` in
the buffers' grid).
