=====================================
Top ECO: full-scale flag
=====================================

The second ECO returns a sticky flag in ``m_axis_tuser[2]`` on a frame's last
beat, set when any band of the frame leaves as 16'hFFFF. The RTL,
specification, model, vector and bench changes are the patch
``eco/top_fullscale/top_fullscale.patch``. The ECO revision's top stands on
the ECO lanes, so ``make eco-top_fullscale`` copies the tree, applies the
lane's rounding patch and then this one, resynthesises the top, derives the
netlist patch against the base top's ``final.v`` and runs the ECO stage on the
base top's routed database. Its database, GDS and views go to
``build/mandolin_top_eco``.

``make handoff`` gathers each revision's files in ``build/handoff/base/LEVEL``
and ``build/handoff/eco/LEVEL`` (database, GDS, LEF, Liberty per corner,
netlist, SPEF and SDC per mode). The ECO revision has no engine of its own, so
its engine folder holds the base engine's files, and the engine's base
sign-off run serves both revisions. ``make signoff`` builds and signs off the
ECO lane and the ECO top after the base revision, then runs their scan shift,
four-state and flat timing checks.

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

The bench was seen to fail on two wrong designs, built in scratch copies:

- The frozen RTL with the patched bench fails the cut, ``reset_pix`` and
  ``lines`` runs at their first flagged frame (tuser 010 for 110).
- A ``frame_full`` that never restarts fails the cut run at output beat
  3,983 and ``reset_pix`` on ``top_reset4`` at beat 139, and passes
  ``lines``.

``test_full_scale_vectors`` fails on the frozen tree's vectors at
``top_config.out.hex``.

RTL checks
==========

The copy now carries the lane's rounding patch ahead of this one. The model
tests, the bench runs and the four-state run below were repeated on it, and
the sign-off items come from the trial's run. The synthesis, bench and
coverage figures of top 6 are from its own runs.

.. list-table::
   :header-rows: 1

   * - check
     - frozen design (top 6)
     - ECO copy
   * - ``m_axis_tuser[2]``
     - tie cell, 0
     - flag
   * - model tests (``make eco-top-fullscale-model``)
     - 18 passed
     - 20 passed
   * - top bench on RTL (``make eco-top-fullscale-bench``)
     -
     - 12 of 12 runs pass
   * - flagged last beats in those runs
     -
     - 112 set (2 by the first beat alone, 2 by the last beat alone), 267
       clear
   * - sign-off bench and coverage, partitions as views
     - pass
     - PASS, 16 of 16 and 6 of 6 items
   * - four-state run (``make eco-top_fullscale-four-state``)
     - pass
     - PASS, 1,125 cycles after reset, none unknown
   * - cells at synthesis
     - 17,921
     - 17,942

The flag's cone in the resynthesised netlist holds 47 cells, one of them the
register, mostly OR4 and OR5 cells on the flops' QN pins. The whole top grew
by only 21 cells, because ABC mapped other logic differently, and the layout
stage takes over the cone alone.

Netlist patch
=============

``eco/netlist_patch.py`` simulates the base top's ``final.v`` and the
resynthesised netlist on 16,384 patterns, with registers, partition and macro
outputs and ports as shared inputs and ``scan_en`` and ``test_mode`` at 0. The
flag's register exists only in the new netlist. It is added to the base as the
scan twin of its flop (``SDFHx1`` for ``DFFHQNx1``) under its own name, so
that both netlists give it the same state, and its input takes the new
function first. The tie cell's net that held the port at 0 is then redriven::

  observed points: 8582, differing: 2
    differs: next:u_merge.frame_full$_DFFE_PP_
    differs: port:m_axis_tuser[2]
  new register u_merge.frame_full$_DFFE_PP_ (SDFHx1_ASAP7_75t_L), input eco_top_fullscale_d_1
  redrive _16198_ with new m_axis_tuser[2]: 1 points fixed, 0 left
  new cells: 45
  check on fresh patterns: 0 observed points differ

Two faults of the first derivation were fixed on the way:

- With uniform patterns a 16-bit compare with 16'hFFFF is never 1, so the
  patch took the compares for constants and tied them off. The check on fresh
  patterns caught it (``port:m_axis_tuser[2]`` differs). A quarter of the
  patterns now sets each bit with probability 1/2, and the others with
  63/64, 1/64 and 3/4.
- The tie's net was never tried, because any tie output is as near to the
  new function as it is. The nets at the differing points, and the buffers'
  inputs behind them, are now tried besides the nearest nets by value.

A new gate that reads a port now reads the port buffer's output, because the
base holds the port nets (``ODB-0373`` on ``m_axis_tready`` otherwise).

Clock leaf and scan chain
=========================

The resynthesised register hangs on ``core_clk`` with no clock gate, so the
stage connects it to the nearest leaf buffer that the port drives through
buffers alone. It then joins a ``core_clk`` chain ahead of a flop on the same
leaf, where it lengthens the chain least::

  eco: u_merge.frame_full$_DFFE_PP_ on the leaf clkbuf_leaf_45_core_clk_regs (clknet_leaf_45_core_clk_regs), 11.0 um away
  eco: u_merge.frame_full$_DFFE_PP_ joins chain 22 after hold9905 and before u_merge.g_lane\[1\].u_lane.read_beat\[1\]$_SDFF_PN0_, 6.4 um longer

Its ``SE`` takes the ``scan_en`` branch of the flop after it. The stage
writes the chain to ``eco_scan.txt``, and the scan shift check expects that
chain one flop longer than in the base and of the other polarity, since the
scan flop gives only QN. Every other chain must equal the base's.

Routing and hold
================

The first trial found hold missed by 12.3 ps at FF from ``m_axis_tready``
into the flag's register. The stage now repairs hold with delay cells on the
new nets alone, with the flow's margin of 8 ps, and added five. The round
check of the lane ECO could not serve here. Run on top 6's database itself,
the router's ``check_drc`` gives 245,126 markers in the ECO's box, among them
75,705 shorts, which sign-off's routing check does not report. The one we
looked at lies where an M3 wire of ``net4096`` crosses the M2 rails. Even with the base's markers subtracted it left 1,468
shorts of that kind on the new wires. The top's rounds therefore follow the
router's own markers, which it reports against held wiring too::

  eco: round 1 routed 185 nets, 6 markers on them, 4 held nets beside them
  eco: round 2 routed 189 nets, 0 markers on them, 0 held nets beside them

The 185 touched nets are mostly the 128 ``m_axis_tdata`` register outputs,
which each gain a load in the compare.

Trial on top 6
==============

Top 7 was being built while the stage was written, so we ran it on copies
taken from ``build/mandolin_top`` at 14:14 into
``/var/cache/mandolin/eco_dev/top_base6``: ``final.odb``, ``final.def``,
``final.v``, ``final.spef``, ``final.gds``, ``6_final*`` and ``handoff/``,
all from 10:06 to 10:15. Top 7's synthesis had already replaced ``synth.v``
at 12:54, so the base netlist of top 6 came from ``final.v`` alone. Top 6
stands on lane 7 and engine 5, which were rebuilt since, so the trial's
partitions come from ``/var/cache/mandolin/eco_dev/top6_parts``:

- ``mandolin_lane``: the rounding ECO on lane 7 (``eco_dev/lane_eco``),
  with views written by ``flow/views.tcl`` and GDS streamed here.
- ``mandolin_engine``: engine 5's views written at 11:53 into
  ``/var/cache/mandolin/flat/final``, and GDS streamed from the DEF that
  sign-off exported of engine 5 at 11:51. Its pins equal those views' at all
  407 ports, and 246 of them differ from engine 6's.

The make variables were::

  ECO_BASE_top_fullscale=/var/cache/mandolin/eco_dev/top_base6
  ECO_PARTITION_DIR_mandolin_lane=.../top6_parts/mandolin_lane
  ECO_PARTITION_DIR_mandolin_engine=.../top6_parts/mandolin_engine
  ECO_BASE_PARTITION_DIR_mandolin_lane=.../top6_parts/mandolin_lane_base
  ECO_BASE_PARTITION_DIR_mandolin_engine=.../top6_parts/mandolin_engine

Top 6 has 26 scan port pairs, while the current RTL, and so the resynthesised
netlist, has 27 for the fifth core chain. The ECO top keeps top 6's 26.

Results of the trial
====================

Sign-off ran as ``signoff run signoff/mandolin_top_eco.toml -D
base=/var/cache/mandolin/eco_dev/top_base6 -D lane=... -D engine=... --out
/var/cache/mandolin/eco_dev/so_top``. The system killed it for memory after
``rtl`` (about 13 GB, beside three routing runs of the base levels), so the
goals and levels were run again alone (``--only frozen,goals,levels,macros``,
out ``so_top_goals``). The top 6 column of the table is a scratch timing
session of top 6's database and parasitics with the trial's views, and the
ECO column the stage's report on extracted parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - top 6
     - ECO on top 6
   * - worst setup at SS, whole top
     - -29.3 ps
     - -29.3 ps
   * - worst hold at FF, whole top, trial views
     - -34.5 ps
     - -34.5 ps
   * - setup at SS through the new cells
     -
     - +20.2 ps (``m_axis_tdata[19]`` to ``m_axis_tuser[2]``)
   * - hold at FF through the new cells
     -
     - +32.5 ps (-12.3 ps before the hold repair)
   * - cells added, removed, resized, moved
     -
     - 50, 1, 0, 0 (budget 100)
   * - nets routed again
     -
     - 189
   * - chain 22
     - 1,176 flops, polarity 0
     - 1,177 flops, polarity 1, 1,209 bits shifted without error

The worst hold at FF is the same in both columns. Timed with the trial's
views, top 6 itself reads -34.5 ps on ``cw_data[46]`` from the engine. The
flow's report for top 6 read
-5.3 ps with the views of its own time, which lacked the early output arcs.

Sign-off items that ran on the ECO top:

- Passed: lock, size, structure, bench (16 of 16), equiv (6 of 6, against
  the resynthesised netlist, with ``scan_en`` at 0 and the 26 ``scan_out``
  ports not compared), crossings, design, coverage, placement, gatesim (24
  of 24), rtl (6 of 6), macros.
- frozen passed 8 of 8 items in a run of its own (``so_top_frozen``), with
  ``logic`` kept. Before its last two exceptions it failed on exactly these::

    fail logic: 2 changes: m_axis_tuser[2] (its logic differs from eco_top_fullscale_cell_10.Y, ...),
      u_merge.g_lane[1].u_lane.read_beat[1] (its logic differs from u_merge.frame_full$_DFFE_PP_.QN on)

- goals: ``cells_added`` 50, ``cells_moved`` 0 and ``eco_cells`` 50 passed.
  The three goals on the bench's figures and the die area erred, because
  that run had no bench or placement check.
- levels failed: no run of the lanes' or the engine's own judged the trial's
  partition GDS, which were streamed for the trial.

The ``[frozen]`` ports item passed, because it compares the ECO database with
top 6, and both have 26 scan port pairs. The difference to the current RTL
shows in the scan shift check instead. It reads the chains' clocks from the
current flow settings, so top 6's chain 24 (``pix_clk``) is shifted on
``core_clk`` and fails, and chain 26 has no port. The same check counts
chains 20 to 23 over the limit of 1,000 flops, as it does for top 6 itself.
Run against top 6's chains without the added flop, it fails chain 22 with 603
of 1,208 bits wrong, so the expectation is what the check compares.

The GDS rule failed on 11 joining-path warnings of KLayout. Top 6's own GDS
gave the same warnings at the same 11 points, before the flow's GDS rule
looked for them, so the trial went on from that GDS. On a base top that
passes the flow's rule they can't come from the ECO's unchanged wiring.

Not run or open
===============

- The ECO has not been run on top 7, the base that the revision ships on.
  The names of the tie cell (``_27512_``) and of the chain's next flop in
  ``[frozen]`` are top 6's and change with the base.
- Sign-off on the trial stopped after ``rtl``. Timing, routing, DRC, LVS,
  power, IR drop, mutants and the record were not judged, and top 6 itself
  fails timing, routing, DRC and LVS.
- Flat timing with the ECO netlists (``make eco-top_fullscale-flat-timing``)
  was not run, since the trial has no parasitics of engine 5.
- The trial's partitions are rebuilt views of lane 7 and engine 5, and its
  GDS of them were streamed for the trial, so the levels check can't pass.
- Mutants of the ECO copy were not run.
- ``doc/integration.rst`` and ``doc/verification.rst`` are not in the patch.

Trial on top 8
==============

The stage ran on top 8's ``final.odb`` with the ECO lane of lane 8 and
engine 8 (make's base stages pinned with ``-o``):

- Its first run stopped in ``repair_design`` on RSZ-3006. The flag's register
  had taken the scan enable net of its chain neighbour, which then had 41
  loads against the top SDC's ``set_max_fanout 40``, and the resizer may not
  buffer the base's loads. The register now takes its scan enable from the
  nearest flop whose enable net comes from the same buffer tree and has a load
  to spare (``eco/eco_stage.tcl``). On top 8 that was ``net3306``, with 40
  loads after the ECO.
- The stage then added 53 cells, removed 1 (the tie cell ``_27514_``) and
  moved none. The flag's register went onto ``clkbuf_leaf_0_core_clk_regs``,
  6.1 um away, and into chain 23 ahead of ``u_merge.skid_flags[2]``. The
  first routing round left no router marker on its 188 nets.

``signoff run --only`` with every check but DRC
(``--out build/signoff_trial/mandolin_top_eco``) gave FAIL:

- Bench, gate simulation, coverage and mutants failed because the vectors
  in the patched copy were the frozen tree's. The copy had been patched again
  at 20:34, and ``model.done``, which writes the patched vectors, was not
  asked for. ``make signoff`` asks for it (``ECO_SIGNOFF_INPUTS``).
- Electrical failed on the base's 3 slew pins (Top closure, Top 8).
- Routing and LVS failed on the ECO's own wiring: 20 router-rule markers
  (corner spacing on M2, M3 and M5, end-of-line keep-out on M4) and one short,
  a via of the rerouted ``net3306`` on the held M2 wire of
  ``u_merge.push_data[54]`` at 4.1, 115.1 um. The top's rounds had followed
  the router's own markers alone (``ECO_ROUTE_CHECK_top_fullscale := 0``).
  The router does not see those against held wiring.
- Frozen (8 of 8), levels, goals (53 cells added, 0 moved), equivalence,
  slack, IR and the rest passed.

The stage's own rule check (``eco/eco_check.tcl``), run afterwards by hand on
top 8's base and on the ECO's first round, reported 27 new markers on the
routed nets, the short among them, and 18 held nets beside them. So the top
now runs that check after every round, as the lane does, and routes those
held nets again.

Top 9
=====

The stage on top 9's ``final.odb`` (ECO lane on lane 8, engine 8) added 53
cells, removed the tie cell ``_27514_`` and moved none. The flag's register
again took ``net3306`` for its scan enable (40 loads) and joined chain 23 ahead
of ``u_merge.skid_flags[2]``.

Routing with held wiring and the rule check after each round did not
converge. The rounds left 19, 12 and 15 new markers, all corner spacing on M2
and M3 against held wires in the column of output ports at x 1 to 7 um, and
each round added the held nets beside them (18, 12, 15). This run was stopped
in its fourth round.

The top now routes each round on the whole database
(``eco/eco_route_full.tcl``), as the repair stage does. In that run's first
round the router stopped on DRT-1231 at
``u_merge.g_lane[2].u_lane.g_beat[0].g_slot[5].value[1]$_DFF_P_/SE``, a flop
outside the ECO's box on ``net3340``, which the ECO did not touch. The
recovery in ``flow/eco_droute.tcl`` removed that net's wire and started the
route again. That is its first use on a real design, and the second attempt
met no DRT-1231.

That route did not converge. Its passes went 1,043, 796, 791, 286, and then
285 markers from the fourth pass to the eighth. The round then stopped,
because the new net ``eco_top_fullscale_d_1`` had no wire
(``eco: eco_top_fullscale_d_1 has no wire after routing``). The stage fails,
and the ECO top has no database from top 9.

The likely cause is in the round's global route. The stage writes
``eco_placed.odb`` with the touched nets already unrouted, in a session of
its own. The round's ``global_route -start_incremental`` then sees no change
on them, and removing a wire that is not there changes nothing. A scratch
session on ``eco_placed.odb`` counted guides on 136 of the 188 touched nets,
the same before and after the incremental global route. The 52 without any
are the ECO's new nets. Connecting one pin of each net again after
``-start_incremental`` did not change that count. The repair stage works
because it makes its changes after ``-start_incremental`` in one session. The
next attempt does the same: the stage's edits and the round's route in one
session, or a full global route before the detailed route.

Not done on top 9: the ECO top's database, GDS, views, sign-off, scan shift,
four-state and flat timing.

Top 9, second attempt: guides for every touched net
---------------------------------------------------

Commit e7f742b makes each touched net again in the round's own session, under
the same name, signal type, routing rule and pins, so that the incremental
global route takes it as a new net. A scratch global route on the stage's
``eco_placed.odb`` (not committed) then left no pin of the 188 nets outside
its net's guides, against 216 pins before. A pin outside its guides now stops
the round before the detailed route. That check was seen to fail: a scratch
copy of the round without the nets made again stopped with ``eco: pin
hold11553/A of eco_top_fullscale_d_1 lies outside its guides``.

The stage again added 53 cells, removed ``_27514_`` and moved none
(``ECO_THREADS=4``). The round's route on the whole database met DRT-1231 on
``net3340`` again, removed its wire and went on. Its passes then read 1,084,
795, 799, 288, and 287 from the fifth pass to the ninth; the round left 169
markers on the routed nets and 57 held nets beside them. The second round
stopped at once, because one of those 57 nets, ``m_axis_tdata[12]``, joins a
port, which the round would not make again.

Where the markers lie. Of the 287 (142 metal spacing, 66 end-of-line
keep-out, 63 shorts, 10 end-of-line spacing, 6 cut spacing), 169 lie at x 1
to 3 um and 260 at y 90 to 130 um, in the column of the output ports'
buffers and wires on the left edge; 64 name VSS and 46 VDD, mostly M1 to M3
beside the rails. A count of the placed cells in the ECO's rows (y 85 to
137 um, a scratch script, not committed) put 44 of the 53 new cells at x 0
to 5 um, where the ports' 128 tdata wires enter. The stage starts a new cell
at the centre of what it joins, ports included, and the legalizer finds the
nearest free sites in that column (61.5% used, against 74% to 86% at x 5 to
20 um).

Fix, for the next run: the stage keeps the ECO's new cells 6 um from every
port pin, with placement blockages that stand only while the new cells are
legalized (``ECO_PORT_KEEPOUT_top_fullscale``), and a port's net in a later
round keeps its object and its guides, which the guide check confirms.

Top 9, third attempt: new cells out of the port column
------------------------------------------------------

With the start points moved (commit db65416), the stage on top 9 again added
53 cells, removed ``_27514_`` and moved none. 45 new cells moved before the
first legalization and 18 before the second, and the new cells' origins lie
at x 4.5 to 7.3 um, against 44 of them at x 0 to 5 um before. The flag's
register now hangs on ``clkbuf_leaf_0_core_clk_regs`` 1.7 um away, takes its
scan enable from ``net3352`` (35 loads) and joins chain 23. 188 nets were
routed again.

The compare's inputs stay in the column. They are the QN nets of the output
registers ``m_axis_tdata[*]$_DFF_P_``, which the base placed at x 1.2 to
3.5 um beside the ports' buffers; ``_01711_``, for one, joins
``m_axis_tdata[116]``'s QN at x 1.35 um, an inverter at x 1.24 um, a hold
buffer at x 1.89 um and the new OR4 at x 6.21 um. So every one of the 127
tapped nets still gains a wire through the column.

Two routes ran from the same ``eco_placed.odb``:

- Rounds with held wiring, in a scratch folder with the committed
  ``eco/eco_route.tcl`` and ``ROUTE_FULL=0`` (3 threads). The router left 2
  shorts in round 1; the rule check found 38 new markers, all corner spacing,
  on M3 and M2 at x 1.5 to 6.5 um, against held wires of the ports' nets and
  the column's clock and scan nets. The rounds read 40, 26, 24 and 28
  markers on the routed nets, with 31, 25, 21 and 23 held nets joining. The
  run was stopped in its fifth round: it was not converging, and it held
  cores that the clean build's top needed.
- The round on the whole database (``ECO_THREADS=4``, as committed). Its
  passes read 1,015, 750 and 753 violations, against 1,084, 795 and 799 with
  the cells in the column, and it stayed at 227 from its fourth pass, where
  the earlier route stayed at 287. The round left 109 markers on the routed
  nets (169 before) and 55 held nets beside them. This route too had met
  DRT-1231 on ``net3340`` and been started again in the same session, which
  ``runs/clean_build.rst`` names as a likely cause of such stalls. Its second
  round read 763 in its first pass and was stopped at 07:25 UTC, to leave
  memory for the clean build's top run.

Open: the route of the ECO top. The router does not hold new wires to the
corner spacing of M2 and M3 against held wiring, and on the whole database a
round takes two hours or more at four threads while the clean build runs.
Neither kind of round has yet routed the 127 compare inputs through the
column without markers.

ECO top on top 10, before the hold repair of the clock pin stage
================================================================

Clean build 1 ran the ECO stage on top 10's final database as it stood
after the first version of the clock pin stage (``runs/clean_build.rst``),
with the port keep-out, eight threads, and the new handling of DRT-1231 (a
new session from the written database, ``eco/eco_route.tcl``). The stage
added 53 cells, removed 1 and moved none, as on top 9, and routed 188 nets.
Its single round on the whole database met no DRT-1231 and went to 0::

    passes:  643  396  384  8  2  2  0
    eco: round 1 routed 188 nets, 0 markers on them, 0 held nets beside them
    corner ss: setup 18.9 ps, hold 16.2 ps
    corner ff: setup 219.7 ps, hold -4.1 ps

The route took 66 minutes at eight threads (14.3 GB peak). The router's rule
check found no new marker, so the stage passed and make went on to the GDS
and views. The hold miss at FF is the base's own (-4.8 ps on the same scan
path), which the clock pin stage's repair round then cleared on the base.
The build was stopped there, so that the ECO top runs again on the repaired
base. The ECO top's run on this database had started and was stopped with it.

This is the first route of the ECO top that ended at 0 markers. It is also
the first whole-database round on it without a restart after DRT-1231, so
it supports, and does not prove, the cause that ``runs/clean_build.rst``
names: the route once stalled at 227 and 287 after such a restart.

ECO top on top 10 (clean build 1)
=================================

On the repaired top 10 the stage again added 53 cells, removed 1 and moved
none, and routed 188 nets in one round on the whole database, which met no
DRT-1231::

    passes:  644  411  401  0
    eco: round 1 routed 188 nets, 0 markers on them, 0 held nets beside them
    corner ss: setup 19.2 ps, hold 16.6 ps
    corner ff: setup 220.0 ps, hold 2.6 ps

The route took 63 minutes at eight threads (13.7 GB peak). The ECO checks
(``make eco-lane_rounding-checks eco-top_fullscale-checks``, run by hand
beside the ECO top's run) passed: the patched vectors, 10 of 10 mutants of
the lane's changed logic, scan shift through the ECO lane's 4 chains and the
ECO top's 27 chains (19,131 flops), the four-state check of both, and flat
timing of the ECO top in every mode and corner (setup +19.3 ps at SS, hold
+1.8 ps at FF).

The ECO top's run gave SIGNOFF FAIL with 28 checks passed, among them
``slack`` (setup +23.2 ps at SS, hold +2.6 ps at FF), ``drc`` (4,799 s),
``lvs``, ``routing``, ``clocks`` and ``goals`` (53 cells added, 0 moved). It
failed one check::

    FAIL  frozen       6 of 8 items passed, 256 s
            fail logic: 1 changes: u_merge.g_lane[0].u_lane.read_beat[1] (its logic differs from u_merge.frame_full$_DFFE_PP_.QN on)
            fail listed: 1 frozen.except names that match no change: u_merge.skid_flags[2]

The stage joins the new register to the scan chain where it lengthens the
chain least. On top 9 that was ahead of ``u_merge.skid_flags[2]``, which
the configuration's ``[frozen]`` list named, and on top 10 it is ahead of
``u_merge.g_lane[0].u_lane.read_beat[1]``. The list now names the register
of top 10.

The full run with the corrected list has not been made: ``frozen`` alone
(``--only frozen``) passed with it, 8 of 8 items.

A named place in the chain
--------------------------

The place of the new register in its chain depends on the base's placement
and hold buffers (on top 10 its scan predecessor is the hold buffer
``hold4418``), so a list of allowed changes that names the successor holds
only for the base it was written on. The successor is now part of the ECO
itself: ``ECO_SCAN_BEFORE_top_fullscale`` in ``eco/eco.mk`` names
``u_merge.g_lane[0].u_lane.read_beat[1]``, and the stage takes no other flop.
Run by hand on top 10 (``eco/eco_stage.tcl`` alone, four threads, into a
scratch folder), the stage wrote the same ``eco_scan.txt`` as before::

    chain 23 core_clk u_merge.frame_full$_DFFE_PP_ after hold4418 before u_merge.g_lane\[0\].u_lane.read_beat\[1\]$_SDFF_PN0_

With a name that no flop has (``u_merge.no_such_flop``) it stopped::

    Error: eco_stage_new.tcl, 501 eco: no chain of core_clk for u_merge.frame_full$_DFFE_PP_ at u_merge.no_such_flop

On a base whose placement differs from top 10's, the named flop can lie
further from the new register than the nearest one, which lengthens the scan
wire. The shift mode's timing and the scan shift check judge that path.

The full run with the corrected list
------------------------------------

``signoff run -j 6 --record signoff/mandolin_top_eco.toml``, in clean build
1's folder on the same database and GDS, with the corrected ``[frozen]``
list and the recipe's flags. It ran by hand, because pulling the corrected
list into the build's checkout would have given the committed pictures new
dates, and make would then have run every level's sign-off again::

    PASS  frozen       8 of 8 items passed, 229 s
    PASS  slack        39 of 39 items passed, 780 s
    PASS  drc          3 of 3 items passed, 3703 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS mandolin_top_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

Its figures are those of the failed run (setup +23.2 ps, hold +2.6 ps, 53
cells added, 0 moved), and ``runs/signoff.csv`` took the same values.
