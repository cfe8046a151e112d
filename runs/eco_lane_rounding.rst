===================================
Lane ECO 1: round half to even
===================================

The rounding ECO changes ``lane_round`` from round half up to round half to
even. The increment becomes ``guard && (sticky || trunc[0])``, so only bit 0
of the rounded band changes, and only for a tie with an even ``trunc``. The
patch ``eco/lane_rounding/rounding.patch`` also carries the specification and
interface text, the model's default rule, the vector generator with four new
frames of directed ties, the model tests and the vectors they write.
``make eco-lane_rounding`` applies it to a copy, resynthesises the copy with
``flow/synth.tcl`` and runs the ECO stage on the routed lane.

We ran it twice, on two copies of the routed lane taken under
``/var/cache/mandolin/eco_dev``: ``lane_base``, the lane 7 database of the
README, and ``lane_base2``, the lane as rebuilt with a buffer on every port.
The record below is from ``lane_base2`` unless it says otherwise.

Netlist patch
=============

Synthesis renames every gate and net, so ``eco/netlist_patch.py`` simulates
the base netlist and the resynthesised one on 16,384 random patterns, with
registers, macro outputs and ports as shared inputs and ``scan_en`` at 0. It
found 33 registers whose next state differs, and one base net whose new
function fixes all of them::

  observed points: 2783, differing: 33
  redrive u_round.u_increment.propagate_bit\[0\] with new u_round.u_increment.propagate_bit\[0\]: 33 points fixed, 0 left
  new cells: 2
    eco_lane_rounding_cell_1 NOR2x1_ASAP7_75t_L
    eco_lane_rounding_cell_2 OA21x2_ASAP7_75t_L
  check on fresh patterns: 0 observed points differ

The XOR ``_14370_`` that drove that net for round half up is removed. The 33
registers are ``band_data[0]`` and bit 0 of the 32 band buffer entries. Their
names, and the removed cell, are the exceptions of the ``[frozen]`` table in
``signoff/mandolin_lane_eco.toml``. The simulation proves nothing by itself,
and the equivalence check of sign-off is the proof.

Routing
=======

The first stage let the router work on the whole routed database with only
the touched nets open. Even with no edit at all it reported 180 spacing
markers on unchanged M1 and M2 wiring, and on the patched database it stopped
with ``[ERROR DRT-1231] Pin u_band_buffer.entry\[481\]$_DFF_P_/SE does not
have access point``. Run on the base database with all other nets held as
special wiring it routed cleanly but crashed in
``drt::io::Writer::updateDbAccessPoints``. Routing from the patched DEF, with
every other net held as special wiring and given back afterwards, worked.

On ``lane_base2`` the routing check of sign-off then found four corner
spacing markers on M3, each between a new wire and a held one::

  fail rules/Corner_Spacing/M3: 4 in .../routing/violations.txt: _00307_ and _01038_ at 24.903 49.008 um, ...

The router does not hold new wires to that rule against special wiring, while
its own ``check_drc`` on the final database finds the same four markers. The
stage now routes in rounds. After each round the router's check runs over the
routed nets, and a held net that a marker pairs with one of them is routed
again in the next round::

  eco: round 1 routed 6 nets, 4 markers on them, 4 held nets beside them
  eco: round 2 routed 10 nets, 1 markers on them, 1 held nets beside them
  eco: round 3 routed 11 nets, 1 markers on them, 1 held nets beside them
  eco: round 4 routed 12 nets, 0 markers on them, 0 held nets beside them

The six nets routed beside the touched ones include the clock leaf net
``clknet_1_1__leaf_core_clk``. Hold at FF fell by 1.7 ps in the flow's report,
which we put down to that net without tracing the path. On ``lane_base`` the
first round was clean and only the six touched nets were routed again.

Results
=======

Sign-off ran as ``signoff run signoff/mandolin_lane_eco.toml -D
base=/var/cache/mandolin/eco_dev/lane_base2 --out
/var/cache/mandolin/eco_dev/so_lane``. The base column is the flow's own
report of ``lane_base2`` (``6_final.log``), because sign-off was not run on
that copy.

.. list-table::
   :header-rows: 1

   * - figure
     - base (flow report)
     - ECO (flow report)
     - ECO (sign-off)
   * - setup slack at SS
     - +13.8 ps
     - +11.9 ps
     - +13.4 ps
   * - hold slack at FF
     - +8.4 ps
     - +6.7 ps
     - +6.7 ps
   * - cells added, removed, moved
     -
     - 2, 1, 0
     - 2, 1, 0
   * - nets routed again
     -
     - 12
     - 12
   * - bench superpixel and latency cycles
     - 63, 70 (lane 7)
     -
     - 63, 70
   * - coverage, mutants all and control
     - 100%, 97%, 100% (lane 7)
     -
     - 100%, 97%, 100%

Sign-off gave 29 checks passed and ``SIGNOFF FAIL`` on ``record`` alone,
because ``runs/signoff.csv`` has no row for ``mandolin_lane_eco`` until a run
with ``--record`` is committed. The bench and gate simulation ran on the
patched RTL, the resynthesised netlist and the ECO netlist, equivalence passed
against the resynthesised netlist, and the goals on added and moved cells
passed (2 against 200).

On ``lane_base`` the same sign-off gave 28 passed, setup +41.6 ps and hold
+8.1 ps as lane 7, and failed ``electrical`` as lane 7 did (``sp_shift``
without a port buffer) besides ``record``.

The project's own checks, on ``lane_base2``:

- ``make eco-lane_rounding-cases``: the patched vectors equal what the
  patched generators write, and the model tests give 18 passed.
- ``make eco-lane_rounding-mutants``: 10 of 10 mutants of the changed logic
  caught by the patched bench, among them round half up, round half to odd,
  parity from ``trunc[1]`` and a ``sticky`` flop stuck at 0.
  ``eco-lane_rounding-mutants-fault`` sees an equivalent mutant survive.
- ``make eco-lane_rounding-scan``: all four chains of the ECO netlist shift
  without error and equal the base's in length, polarity and clock (2,407
  flops).

Stage changes for the top ECO
=============================

The stage was extended for the top's full-scale flag, and the lane ECO was
run again on ``lane_base2`` with ``make eco-lane_rounding
ECO_BASE_lane_rounding=/var/cache/mandolin/eco_dev/lane_base2``. The changes
that reach the lane are these:

- The patch derivation draws a quarter of its patterns with each bit at
  probability 1/2 and the rest at 63/64, 1/64 and 3/4, and a new gate
  reads a port through its buffer.
- A hold repair with delay cells on the new nets alone follows
  ``repair_design``. On the lane it found nothing to add.
- The round check subtracts the markers that the same check finds on the base
  database, and the router's own markers name held nets to route again too.
  The base's dont_touch flags are kept on the ECO database.

The second run repeated the first one's figures::

  eco: 2 cells added, 1 removed, 0 moved
  eco: round 1 routed 6 nets, 4 markers on them, 4 held nets beside them
  eco: round 4 routed 12 nets, 0 markers on them, 0 held nets beside them
  corner ss: setup 11.9 ps, hold 16.3 ps
  corner ff: setup 153.0 ps, hold 6.7 ps

``make eco-lane_rounding-scan`` passed again (four chains, 2,407 flops, equal
to the base's), and ``make eco-lane_rounding-four-state`` passed on the
patched RTL (200 cycles after reset, none unknown). Sign-off was not run again
on this build.

ECO lane on lane 8: signed off
==============================

``make eco-lane_rounding`` ran on lane 8's ``final.odb`` (the base lane that
signs off, recorded in Partition closure, Lane 8). The stage repeated its
figures: 2 cells added, 1 removed (``_14370_``, the XOR of the old rounding),
0 moved, and the fourth routing round left no marker on the 12 nets it routed.

``signoff run --record signoff/mandolin_lane_eco.toml`` gave::

  SIGNOFF PASS mandolin_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

- Setup +13.4 ps at SS, hold +6.7 ps at FF, clock pin slew 21.0 ps.
- IR drop 0.74%, 0 DRC markers.
- ``[frozen]``: 0 changes to ports, pins, pin order, outline, clock tree,
  placement and logic beyond the listed names.
- Goals: ``cells_added`` 2 and ``cells_moved`` 0 (at most 200 each),
  63 cycles per superpixel, latency 70 cycles (at most 71).

``make eco-lane_rounding-scan`` (4 chains, 2,407 flops, as the base),
``eco-lane_rounding-four-state`` (200 cycles, none unknown) and
``eco-lane_rounding-cases`` (vectors equal to the generators' output, 18 model
tests) pass on this build.

Not checked
===========

- Sign-off was not run on the base copies themselves, so the base column of
  slack is the flow's report.
- The round limit of the routing (six) was reached by no run. If a run needs
  more, the stage fails.
