==================
Top 7: closure run
==================

Top 7 is the top rebuilt by make from synthesis on lane 8 and engine 6, with
every fix that the reports of top 6 called for:

- the engine's ``ld_`` pins on the upper half of its right edge, facing the
  decoder, which takes 204 pins out of the spine;
- a fifth ``core_clk`` scan chain and a 27th scan port pair (design review
  F1);
- a buffer on every signal port, and ``test_mode``'s tree built by repair
  with its case freed;
- line buffers hung on tree nodes up to 300 um away through a repeater, at
  the registers' mean arrival;
- the views with an early clock-to-output arc and no output load
  (``runs/flat_hold_views.rst``);
- the grid of ``runs/top_power_grid.rst`` (M8 and M9 at 6.25 um per rail
  about the bumps, dense M7 over the engine and line buffers);
- extraction in a session of its own, so the router's patches stay
  (``runs/top_layout_rules.rst``), and repair on extracted parasitics at SS,
  TT and FF with only the changed cells' nets routed again.

Clock tree
==========

The first tree stopped in hold repair at the default cap of 20% of the
instances::

  [INFO RSZ-0032] Inserted 5297 hold buffers.
  [ERROR RSZ-0060] Max buffer count reached.

Before repair the worst hold paths were the ``s_axis`` inputs into
``fifo_data`` (-122.7 ps at FF, their 0 ns minimum delay against the
``pix_clk`` tree) and paths from gated branches into the register tree
(-75 ps, the ``serial_clk`` branch at 244 ps against register leaves at 342
ps). Scratch trees with a cap of 40%, with and without the builder's level
balance, came out the same: 6,766 hold buffers, hold +7.1 ps at FF and setup
+7.1 ps at SS. The top now sets the cap at 40%. Registers arrive from 417 to
527 ps at SS (mean 464 ps), and the eight line buffers from 419 to 497 ps,
six of them through a repeater. Top 6 had clocked four of them 140 ps late.

Global and detailed route
=========================

.. list-table::
   :header-rows: 1

   * - stage
     - top 6
     - top 7
   * - setup at SS before repair at global route
     - -671.8 ps
     - -22.1 ps
   * - setup / hold after repair at global route
     - -51.0 / -5.5 ps
     - +1.3 / 0.0 ps
   * - global route overflow
     - 0
     - 0
   * - global route time
     - about 35 minutes
     - 2.5 minutes
   * - detailed route, markers after pass 0
     - 10,972
     - 10,844
   * - detailed route, markers at the end
     - 63 (stopped after pass 8)
     - 0
   * - detailed route time
     - 77 minutes at 14 threads
     - 81 minutes at 12 threads
   * - routed setup / hold (own extraction)
     - -29.3 / -5.3 ps
     - +7.1 ps at SS / -20.4 ps at FF

With the load pins off the spine, the engine's input nets no longer detour
there, and the router ended with no marker. Hold after routing read -20.4 ps
at FF on 233 endpoints, which the repair stage took up with 356 hold
buffers (1,152 cells added, moved or resized, 1,716 nets routed again).

Repair on extracted parasitics
==============================

The repair stage added 356 hold buffers for the 233 endpoints under hold at
FF, and 1,152 cells were added, moved or resized in all. The router, given
the 1,716 nets of those cells with every other wire kept, reported 2,839
markers after its first pass and 1,252 after its second, 45 minutes in, and
then stopped::

  [ERROR DRT-1231] Pin ... does not have access point

on a net that no change touched. Engine 7 stopped the same way in the same
stage. We switched the stage's repair off for the top (``eco_repair 0``),
kept the global and detailed route (their settings did not change, so make
was told not to redo them), and signed off top 7 from its detailed route.
The way round DRT-1231 (taking the named nets' wires off too and routing
again) is not in the stage yet.

Sign-off
========

``signoff run signoff/mandolin_top.toml`` on top 7, with the pending rows of
top 6 still in place:

.. list-table::
   :header-rows: 1

   * - check
     - top 6
     - top 7
   * - setup at SS
     - -29.3 ps on 2 endpoints
     - +7.1 ps (pass)
   * - hold at FF
     - -5.3 ps on 28 endpoints
     - -20.4 ps on 118 endpoints (merge scan paths)
   * - slew
     - 49 pins, worst 960 ps (``test_mode``)
     - 22 pins, worst 368 ps
   * - port buffers
     - 26 scan inputs without one
     - pass
   * - clocks (tree, slew, port skew)
     - pass
     - pass
   * - IR drop, VDD / VSS
     - 6.80% / 6.70%
     - 1.79% / 1.72% (pass, with the lanes at their own power)
   * - router's rules
     - 3,507 corner spacing and 48 others
     - pass
   * - LVS
     - 8 shorts, 11 shapes missing from the GDS
     - pass
   * - DRC in sampled windows
     - 22,172 markers
     - pass (427,979 markers in 18 rules that stock blocks break too, which sign-off does not judge)
   * - levels
     - the lane's GDS written again after its run, the engine OPEN
     - the lane PASS on the same GDS, the engine OPEN

Own checks on top 7 (``make ... SCAN_STAGE=final``): scan shift passes on
all 27 chains (19,130 flops; the top's own chains hold 939 to 941 and 854 to
855), the four-state check, SLVT share (0.0%) and utilization and channels
(11.84 um) pass. The clock tree check fails at 92.1 ps of skew at SS: the
top's registers alone spread 87.0 ps, the line buffers 54.2 ps and the
partitions 42.4 ps. Flat timing reads setup +7.1 ps at SS and hold -20.4 ps
at FF, the same as the top's own run through the views.

The run ended ``SIGNOFF FAIL mandolin_top (not signed off): 22 passed;
failed: routing, ir, drc, lvs, slack, electrical, record; open: levels``.
Routing, IR, DRC and LVS failed only on their pending rows from top 6, which
no longer had anything under them and were removed. Slack and electrical
failed on the stale setup and port-buffer rows, while their hold and slew
items stood under rows of their own. The record check failed on power
(242.5 mW, now with the lanes at their own runs' power, against 124.2),
setup and wire length. The own IR split passes: 1.79% on VDD and 1.72% on
VSS at the top, 2.40% in all at the worst lane against 3%.

With those rows removed, ``signoff run signoff/mandolin_top.toml --record``
gave::

  SIGNOFF OPEN mandolin_top (not signed off): 26 passed; open: slack, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

and its figures stand in ``runs/signoff.csv``.

Top 8: repair on extracted parasitics
=====================================

Top 7's repair stage had stopped on DRT-1231 after 45 minutes of rerouting.
The repair stage now reroutes the signal nets of every cell that abuts a
changed cell in its row as well, and on DRT-1231 removes the wires of the nets
at the named pins and routes again (``flow/eco_droute.tcl``). It also moves
far clock sinks to a sibling leaf (Partition closure, Engine 8), which moved
6 of the top's registers.

Top 8 is top 7's detailed route (``5_route.odb``, the stages up to it pinned
with ``-o``) through that stage at 10 threads, on engine 6's views. Engine 8's
views came after, and the final stage and sign-off read them. The stage read
on top 7's extracted parasitics::

  routed, corner ss: setup 7.1 ps, hold 11.9 ps
  routed, corner ff: setup 223.8 ps, hold -20.4 ps

added 356 hold buffers, resized 18 cells and added 1 buffer for slew. It
changed 1,152 cells and routed 2,879 nets again, and the router's eighth pass
ended at 0 markers, about 50 minutes in. DRT-1231 did not occur, so its
recovery has not run on a real design yet. It was tried only on a message
raised by hand. After extraction::

  corner ss: setup 12.4 ps, hold 13.1 ps
  corner ff: setup 211.3 ps, hold 6.6 ps

``signoff run --record signoff/mandolin_top.toml`` on top 8 (with engine 8 and
lane 8) gave::

  SIGNOFF FAIL mandolin_top (not signed off): 26 passed; failed: slack, levels; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

- Slack and levels failed only on their pending rows, under which nothing
  fails any more. Hold is +6.6 ps at FF, and the lane and the engine are PASS
  on the same GDS.
- Setup is +14.2 ps at SS, IR drop 1.79%, DRC 0 markers judged (428,085 in
  the 18 unjudged rules), clock pin slew 45.1 ps, port skew 40.0 ps.
- Slew: 3 pins over at SS, where top 7 had 22. These are ``_17080_/Y``
  (335.4 ps, an INVx3 that drives ``sp_data[4]`` to all four lanes across
  255 um), ``_16230_/Y`` (330.9 ps, ``band_ready`` of lane 3) and
  ``place2675/Y`` (322.7 ps, ``sp_data[14]``).

Why repair left those three. At top 7's global route the repair saw them
under its 10% margin. A scratch session on top 8's database read their slew
from global-route estimates as 276, 289 and 278 ps, where extraction gives
335, 331 and 323. On extracted parasitics, ``repair_design`` warns that it
has no estimate (EST-0027). A second round on top 8's parasitics found 31
misses and resized 1 cell, so it could not mend them either. The repair stage
therefore now sizes buffers and inverters up, judged on the extracted
parasitics (``flow/slew_sizing.tcl``). The net keeps its wire, so its
parasitics still hold. A scratch run on top 8 resized 31 cells and took the
three pins to 256, 227 and 217 ps. The top now repairs in two rounds
(``eco_rounds``), the second from the first one's extracted parasitics.

Top 9: second round of repair
=============================

Top 9 is top 8's repair stage (kept as ``5_eco_1``, the stage's first round)
followed by a second round from its database and extracted parasitics, with
the driver sizing of ``flow/slew_sizing.tcl``. The second round ran by hand
with the command that make's recipe gives it (``ECO_FROM=5_eco_1
ECO_TO=5_eco``, 10 threads). Make's stages up to the repair were pinned with
``-o``, and the final stage, GDS and sign-off ran through make. The loop over
rounds in the Makefile's recipe has not run as a whole yet. Its shell text was
checked with ``sh -n``, and a dry run with the router replaced by ``echo``
named the rounds ``5_route -> 5_eco_1 -> 5_eco``.

The round:

- ``repair_design`` found 31 slew misses on extracted parasitics and
  resized 1 cell (EST-0027, as above). The driver sizing then took 30
  buffers and inverters one size up.
- Hold repair added 6 buffers.
- 40 cells were changed and 130 nets routed again. The router's eighth pass
  ended at 0 markers, about 50 minutes in.

After extraction::

  corner ss: setup 12.7 ps, hold 11.9 ps
  corner tt: setup 139.8 ps, hold 10.0 ps
  corner ff: setup 211.6 ps, hold 7.8 ps

with no slew, capacitance or fanout miss in ``5_eco_electrical.rpt``.

Flat timing (``make flat-timing``, 2 jobs) of top 9 with lane 8 and engine 8
passes in every mode and corner. Func: setup +15.2 ps at SS, hold +8.6 ps at
SS, +11.2 at TT and +1.6 at FF, the last inside the engine, 1.3 ps better than
the engine alone. Shift: hold +8.4 ps at FF. The views agree with flat timing
on setup to 0.0 ps at SS.

Own checks on top 9 (``SCAN_STAGE=final``):

- Scan shift passes: 27 chains, 19,130 flops.
- Four-state, SLVT share (12 of 28,350 cells), utilization and channels
  (65.28% final, 11.84 um) and clock-path slew pass.
- The clock tree check fails. Skew at SS is 92.5 ps: the registers spread
  87.2 ps (390.8 to 478.0 ps, latest in the merge's gated slots), the macros
  54.6 ps and the partitions 42.1 ps.

Sign-off of top 9
-----------------

With the pending rows for hold, slew, levels and flat timing removed (nothing
failed under them any more), ``signoff run --record signoff/mandolin_top.toml``
on top 9, with lane 8 and engine 8, gave::

  SIGNOFF PASS mandolin_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - top 7
     - top 9
   * - setup at SS
     - +7.1 ps
     - +11.8 ps
   * - hold
     - -20.4 ps at FF on 118 endpoints
     - +7.8 ps at FF (+12.7 SS, +13.6 TT)
   * - slew
     - 22 pins, worst 368 ps
     - pass
   * - clock pin slew, port skew
     - pass
     - 45.1 ps, 40.0 ps
   * - IR drop, VDD / VSS
     - 1.79% / 1.72%
     - 1.79% / 1.72% (the own IR split passes)
   * - DRC in sampled windows
     - 0 judged
     - 0 judged (428,213 in the 18 unjudged rules)
   * - router's rules, LVS
     - pass
     - pass
   * - levels
     - the engine OPEN
     - pass: lane 8 and engine 8 PASS on the same GDS
   * - power at TT
     - 242.5 mW
     - 242.5 mW

Its DRC took 3,500 s of the run's hour at ``-j 8``. The top's own clock-tree
check still fails (92.5 ps of skew at SS), as above.
