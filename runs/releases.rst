========
Releases
========

Release 1.0
===========

Release 1.0 is commit 2f0b809. This section keeps the status that the README
gave for it, moved here when work on release 1.0.1 began. The runs it names
are in the run table beside this file.

Clean build 2 (``runs/clean_build.rst``),
a ``make -k -j 4 signoff`` in a fresh clone with an empty build folder, has
run in full: it rebuilt both revisions to GDS, ran ``signoff run --record``
at every level and ran the own checks. It started at commit 19e1bfb and was
resumed in the same folder several times, at commit f3d335c and then at
2f0b809. Its last make ran at
commit 2f0b809, where make recomputed the hash of every stage's inputs,
found every stage before the ECO top's up to date, and redid the ECO top's
stage, its views, its sign-off and the own checks of both revisions. That
make ended with exit code 2 from the own clock skew check alone (see Open).
Every level of both revisions gives SIGNOFF PASS, and with the release
bars (``runs/release_checks.rst``).

The commits after 2f0b809 add bench checks that catch two more mutants,
notes, a content stamp for the ECO resynthesis (see Closed) and the script
that writes the worst paths' excerpts. Their function and gate-level runs are recorded in the verification
notes (Mutants and coverage); no full make has run at them, so the release's
figures below are those of 2f0b809's build.

The RTL is frozen at commit 2a9a453, with one later change for scan (a fifth
``core_clk`` chain at the top, design review F1), and the outline is final: an
L of 500 x 250 um less its upper-right 250 x 125 um quarter, 93,750 um2 (the
specification, Floorplan). Each figure's run is named in ``runs/README.rst``.
Figures that rest on the SRAM and register file macros are estimates,
because those have a typical view only.

Base revision: lane 11, engine 10 and top 11 of clean build 2. Lane 11's
and engine 10's runs ran at commit 19e1bfb and top 11's at f3d335c; make
found each up to date at 2f0b809.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - lane
     - engine
     - top
   * - ``signoff run`` in full
     - SIGNOFF PASS
     - **PASS** (lane 11)
     - **PASS** (engine 10)
     - **PASS** (top 11)
   * - ``signoff run --release``
     - SIGNOFF PASS
     - **PASS**
     - **PASS**
     - **PASS**
   * - cells at synthesis
     - 46,000 / 38,000 / 22,000
     - 15,385
     - 25,971
     - 17,910 own
   * - superpixel cycles, latency (bench)
     - at most 63, at most 71
     - 63, 70
     -  
     -  
   * - matrix cycles (bench)
     - at most 125
     -  
     - 89
     -  
   * - pixel rate, stall beats (bench)
     - at least 1600 Mpixel/s, 0
     -  
     -  
     - 1600, 0
   * - coverage, lines and branches
     - at least 90%
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
   * - mutants caught, all and control, in the build
     - at least 85%, 70%
     - 29 of 30, 20 of 20
     - 30 of 30, 19 of 20
     - 29 of 30, 17 of 20
   * - the same with the later benches (function runs)
     - at least 85%, 70%
     - 29 of 30, 20 of 20 (b37045a)
     - 30 of 30, 20 of 20 (b37045a)
     - 29 of 30, 18 of 20 (b0dfe13)
   * - setup / hold slack, extracted
     - at least 0 at SS and FF
     - +38.3 / +8.0 ps
     - +28.1 / +0.3 ps
     - +12.0 / +4.1 ps
   * - clock pin slew at TT
     - at most 60 ps
     - 22.9 ps
     - 52.1 ps
     - 44.2 ps
   * - port skew of ``core_clk``, worst corner
     - at most 44.4 ps
     - 11.0 ps (FF)
     - 37.9 ps (SS)
     - 30.5 ps (SS)
   * - static IR drop, VDD / VSS
     - partitions 1.0%, top 2.0%, 3% in all
     - 0.74% / 0.74%
     - 0.51% / 0.56%
     - 1.79% / 1.72%
   * - router's rules, DRC, LVS
     - clean
     - pass (0 markers)
     - pass (0 markers)
     - pass (0 markers)
   * - power on the sustained workload
     -  
     - 29.6 mW
     - 75.3 mW
     - 242.5 mW in all
   * - clock skew, own check
     - at most 60 ps
     - pass
     - 144.5 ps at SS (miss)
     - 179.7 ps at SS (miss)
   * - scan chains, own check
     - at most 1,000 flops each
     - 4 chains, 2,407 flops, pass
     - 4 chains, 3,090 flops, pass
     - 27 chains, 19,130 flops, pass
   * - four-state after reset, own check
     - no unknown control output
     - pass
     - pass
     - pass
   * - SLVT share, own check
     - at most 32%
     - 0.0%
     - 0.1%
     - 0.0%
   * - utilization at the start, channels, own check
     - lane 46%, engine 52%, channels at most 12 um
     - 46.00%
     - 51.99%
     - widest channel 11.84 um
   * - IR split, own check
     - partitions 1.0%, top 2.0%
     - pass
     - pass
     - pass
   * - flat timing, own check
     - every mode and corner
     -  
     -  
     - pass: setup +12.0 ps at SS, hold +1.7 ps at FF


ECO revision: the ECO lane on lane 11, the base engine (engine 10, whose
base run serves both revisions) and the ECO top on top 11 with the ECO
lanes, all of clean build 2 at commit 2f0b809.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - ECO lane on lane 11
     - ECO top on top 11
   * - ``signoff run`` in full
     - SIGNOFF PASS
     - **PASS**
     - **PASS**
   * - ``signoff run --release``
     - SIGNOFF PASS
     - **PASS**
     - **PASS**
   * - cells added / moved
     - lane 200, top 100
     - 2 / 0 (1 removed)
     - 55 / 0 (1 removed)
   * - setup / hold slack, extracted
     - at least 0
     - +40.7 / +8.0 ps
     - +5.4 / +3.9 ps
   * - clock pin slew at TT, port skew of ``core_clk``
     - at most 60 ps, 44.4 ps
     - pass
     - 44.7 ps, 30.5 ps (SS)
   * - static IR drop, VDD / VSS
     - 1.0% / 2.0%
     - 0.74% / 0.74%
     - 1.79% / 1.72%
   * - DRC, LVS, router's rules
     - clean
     - pass (0 markers)
     - pass (0 markers)
   * - power on the sustained workload
     -  
     - 29.6 mW
     - 242.5 mW in all
   * - superpixel cycles, latency
     - at most 63, at most 71
     - 63, 70
     -  
   * - mutants
     - the level's bars; every mutant of the changed logic caught
     - 10 of 10 of the changed logic
     - 29 of 30, 17 of 20 (18 of 20 with the later bench, 43784ef)
   * - scan shift, four-state, flat timing, own checks
     - pass
     - scan shift (4 chains, 2,407 flops), four-state pass
     - scan shift (27 chains, 19,131 flops), four-state, flat timing pass (setup +3.6 ps at SS, hold +1.7 ps at FF)


Closed
------

- Release 1.0 at commit 2f0b809: one ``make signoff`` from a clean checkout
  has run in full, and every level of both revisions gives SIGNOFF PASS,
  the top with the levels check on the partitions' own PASS runs of the
  same GDS. The own checks pass except clock skew (see Open). Clean build 1
  (lane 9, engine 9 and top 10) had passed at every level of both
  revisions too.
- The ECO top on top 11: its stage added 55 cells, removed the tie cell of
  ``m_axis_tuser[2]`` and moved none, routed its 190 nets in one round to 0
  router violations, and its route check counted no new marker. An earlier
  run of the stage had failed that check on three end-of-line markers on M3
  on one routed net, a kind that the base shows on one net alone in the
  same box; the check now leaves that kind to sign-off's routing and DRC
  checks (commit 2f0b809).
- ``signoff run --release`` gives SIGNOFF PASS on clean build 2's lane 11,
  engine 10, top 11, the ECO lane on lane 11 and the ECO top on top 11,
  and gave it on every
  level of both revisions of clean build 1 (``runs/release_checks.rst``).
- Two control mutants that survived the benches are now caught, with no
  change to the design or the draw: the engine's stray swap request from a
  lane that has swapped already (the engine bench, commit b37045a) and the
  decoder's idle count two cycles early, caught by the short-packet timing
  of the top bench's ``config`` run (commit b0dfe13). Both came after the
  release commit.
- Top 11's port skew. At commit 19e1bfb top 11 failed sign-off's ``clocks``
  check at 47.0 ps at TT and 50.8 ps at FF against 44.4 ps, on the merge
  slot registers that ended scan chain 21 and began chain 22. The chains are
  cut along the placement snake before the tree exists, and the cut had
  fallen among slot registers on a late gated clock. The clock pin stage now
  trades a chain end that lies far from the mean clock arrival for a flop of
  its chain near it, and fails on any end outside the window (commit
  f3d335c). Top 11 then read 30.5 ps at its worst corner.
- The top's clock pin slew: top 10's first run failed at 69.0 ps at TT on 12
  registers of a gated branch whose leaf buffer stood 25 to 60 um from them.
  The clock pin stage (``flow/clock_pins.tcl``) moves such a leaf to its sinks
  and repairs the hold that the move costs, and fails on any clock pin over
  60 ps. Top 11 reads 44.2 ps.
- Synthesis repeats. With ``read_slang``'s parallel parsing, four runs of
  the lane's synthesis on the same inputs gave four netlists, so each build
  placed the lane differently. It parses on one thread since commit 19e1bfb,
  and two runs of each level give the same netlist (``runs/clean_build.rst``).
- The repair stage's report of clock pin slew listed nothing, even where a
  pin was over the limit. The installed OpenSTA judges no limit set with
  ``set_max_transition -clock_path`` (none listed at 15 ps on lane 9), so the
  report is taken out in commit 1c92a84, and the clock pin stage's check is
  the flow's measure (``runs/clock_views.rst``).
- The engine's clock pin slew (66.1 ps in engine 6): the repair stage moves
  registers more than 20 um from their leaf buffer to a sibling leaf on the
  same parent net (``flow/clock_leaves.tcl``).
- The top's hold and slew: the repair stage on extracted parasitics runs at
  the top in two rounds, routes again the nets of cells that abut a changed
  cell, and sizes up buffers whose extracted slew is over the limit less 10%.
- The ECO top's list of allowed changes names the register that follows the
  new flop in scan chain 23, and the ECO stage takes that place in every
  build (``ECO_SCAN_BEFORE_top_fullscale`` in ``eco/eco.mk``, commit 88e2e59).
- The ECO top's routing: the new cells start 6 um or more from the ports,
  and a route that meets DRT-1231 goes on in a new session
  (``runs/eco_top_fullscale.rst``).
- The hand-off views of clean build 2 are written with both clock tree
  paths from ``report_clock_latency`` (commit 1c92a84): the top's ``core_clk``
  insertion reads 260.4 to 499.6 ps at SS with the partitions' internal
  latency in (``runs/clock_views.rst``).
- After the release: the ECO stages were redone by file date over the
  whole patched copy, so a change to any bench or note made the next make
  redo both ECO stages (about two hours for the top's). The resynthesis of
  the patched copy now has a stamp of the patched RTL's and the synthesis
  settings' content, like the base stages. In a scratch clone, touching
  every bench, a note and an RTL file left the ECO lane's netlist as it
  was, and one added comment line in the lane's RTL made it again. A build
  made before this change has no such stamp, so its next make redoes both
  ECO stages once.
- The hand-off tables in ``doc/integration.rst`` come from top 11, lane 11 and
  engine 10 (``make pin-tables``, checked by ``make pin-tables-check``). The ECO
  top has the same pins.

Open
----

- The project's own clock skew check fails at two levels. Sign-off's own
  clock checks, port skew among them, pass at both.

  - The engine reads 144.5 ps at SS against 60 (engines 8 to 10). The
    macros are clocked one buffer below an ungated leaf, and the registers
    spread 98.2 ps.
  - Top 11 reads 179.7 ps at SS (top 10: 125.2, top 9: 92.5). Its own
    registers spread 93.4 ps, from the merge's gated slots to the register
    tree, and an SRAM is clocked at 296.3 ps, 86 ps before the earliest
    register.
  - Three attempts each are listed in ``signoff/pending``.
- Four mutants survive the benches: one of the lane's (also the ECO
  lane's) and three of the top's (also the ECO top's), two of them control
  mutants. Each is argued in the verification notes (Survivors): the two
  gatherer group flags and lane 2's read enable give the same port trace in
  every run, reseeded runs too, and the lane's (a band buffer entry clocked
  on the falling edge) would need a write to a full entry, which the band
  reservation prevents. The release's own runs used the benches of
  2f0b809, so they count six survivors.
- The ECO top's worst setup path at SS, ``m_axis_tready`` to the merge's
  output clock gate, has 5.4 ps of slack, 6.6 ps less than the base, since
  the flag logic adds two loads to the port buffer (``runs/clean_build.rst``).

Every miss of a level that ``signoff run`` has judged stands in
``signoff/pending`` with its figure and cause.

Release 1.0.1
=============

Release 1.0.1 makes the hand-off rebuild and sign off from a clean checkout
on any machine of this kind, and mends one fault of the RTL (below). A clean ``make -k -j 4
signoff`` of commit ca0f0d9 (the RTL, flow and ECO scripts of release 1.0),
run in a fresh clone on another machine of the same kind, did not repeat
release 1.0:

- The lane signed off with other figures (setup +31.0 ps at SS against lane
  11's +38.3, hold +7.1 ps against +8.0, IR drop 0.78% against 0.74%, cell
  area 2,563.4 um2 against 2,570.8). Its netlist's SHA-256 began
  660fc2150f34192c.
- The ECO lane on that lane failed sign-off's routing check on one net on M7
  (``rounded_band[13]``), above the partition's M6, after five routing rounds.
- The engine repeated engine 10 exactly (setup +28.1 ps, hold +0.3 ps, IR
  0.56%, cell area 4,135.25 um2, 75.30 mW), with a netlist whose SHA-256 began
  bfc7044d1cbc18a8.
- The top's first repair round met DRT-1231 on ``u_fifo.entry[123]``'s scan
  input, and the recovery's route of the whole top did not reach sign-off in
  about seven hours.

Causes and fixes
----------------

Synthesis did not repeat. Two runs of the lane's synthesis on this machine,
in two fresh clones, gave two netlists (SHA-256 35cb2d41 and 13f7e5fc, 247 of
99,350 lines apart), neither of them the other machine's. We dumped the
design after each pass of ``flow/synth.tcl`` in two runs. The dumps agree up
to ``opt_clean`` after ``synth`` and differ from ``splitnets`` on, which
creates its new wires in the order of a map keyed by object address. Two
runs with address randomization switched off (``setarch -R``) still
differed. The order then steers ABC and ``insbuf``. Synthesis now sorts the
design by name after ``splitnets`` and ``rename`` (commit bb87d72). Three
scratch runs of the lane with the sort right after ``splitnets`` gave one
netlist, and with the sort as committed, four runs in four fresh clones gave
one netlist (SHA-256 0c3d922b). The engine and the top gave one netlist each
in three clones. The engine's netlist had repeated before the change,
which is why the engine, and only the engine, repeated across machines.

The sorted netlists are new netlists. The lane's synthesized area is 2,647.1
um2 (release 1.0: 2,637.9), and the names that the ECO configurations list
changed: the lane's rounding XOR is now ``_20661_``, and the top's
``m_axis_tuser[2]`` is driven by a tie cell through a buffer.

The ECO routing sessions routed on every layer. ``eco/eco_route_round.tcl``
reads the LEF and the DEF anew, and a block read so has no routing layers,
so its global and detailed route could use M7 and above. The installed
detailed router takes its layers from ``set_routing_layers`` alone (it stops
with DRT-0509 on ``-bottom_routing_layer``, which stopped our first try). Every
session that routes now sets the level's layers, signal M2 to M6 in a
partition and M2 to M7 at the top, clocks from M4: the base stages through
``flow/timing_setup.tcl``, and the ECO rounds and the clock pin stage's route
session with their own call. The ECO stage ends with ``eco/layer_check.tcl``,
which fails on any signal wire above the level's top layer. On a copy of
the lane's routed database of clean build 3 (below) it printed ``PASS layer
check: no wire above M6``, and with one M7 segment added to ``band_data[0]``
(``make eco-layer-check-fault`` adds the same segment to the ECO lane's
database, and has not run yet)::

    layer check: fault wire on M7 added to band_data[0]
    layer check: band_data[0] on M7 at 35.877 1.091 um
    FAIL layer check: 1 wire shapes above M6

The outline followed the netlist. The floorplan computed a partition's width
from the synthesized area at the planned utilization, so a new netlist moved
the outline. The lane's sorted netlist would have needed 52.866 um, not the
frozen 52.704 um. The widths are now fixed figures in the level settings
(lane 52.704 um, engine 213.84 um), derived in the specification (RTL
freeze), and the floorplan stops if the frozen outline puts the utilization
more than half a point from the plan. The lane reads 46.15% and the engine
51.92%.

``s_axis_tready`` took beats after a reset was asserted. It was the FIFO's
write-side ready, which the synchronous write-side reset clears only at the
third ``pix_clk`` edge after the assertion, so up to three beats were taken in
a reset and then discarded with the FIFO's contents, although the
requirements let no port accept a transfer while the logic behind it is in
reset. The port's ready, and the ingress's write enable with it, is now also
gated by the second stage of both pixel-side reset synchronizers, which the
raw reset clears at once (commit eb69f67, in both revisions, since the ECO
patches do not touch the ingress). The top bench asserts each reset alone at
ten phases of ``pix_clk`` with beats offered at the full rate and fails on
any handshake from the assertion on. The RTL of release 1.0 fails it, with three
beats taken at each of the ten points for each reset, and the mended RTL
passes (bench 16 of 16, coverage 100% and 100%, mutants 29 of 30 and 19 of
20). The top's netlist changes, so the top and the ECO top need a new run.

DRT-1231 in the top's repair rounds. The recorded cases are the scan enable
or scan input of flops beside the round's new cells. The top's repair rounds
now legalize new and resized cells with one free site on each side
(``repair_padding`` in the top's settings). Whether this removes the cause is
decided by the top's repair round in the clean build below. A separate
trial of the cause itself, with an ASAP7 scan flop placed alone and beside
each of a set of cells at zero and one site of gap in a small database, and
with hold buffers placed against scan flops of a copy of lane 12's routed
database, had not finished when this was written, so the cause is not
shown.

Clean build 3
-------------

Clean build 3 is ``make -k -j 4 signoff`` in a fresh clone of commit c92f9b2
with an empty build folder, started at 01:52 UTC on 2026-12-29, beside a
second fresh clone that built the lane alone (``make
build/signoff_logs/mandolin_lane.log``) to compare. Both stopped in the
detailed route of the lane and the engine::

    [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The layer flags came out again (commit 6d03277), and both makes were resumed
in their folders at that commit at 03:53 UTC. Make kept every stage up to
global routing, whose inputs had not changed.

The two lane builds agree stage by stage:

.. list-table::
   :header-rows: 1

   * - stage
     - SHA-256 in both clones
     - figures in both logs
   * - ``synth.v``
     - 0c3d922b6b6bc9df
     - 2,647.1 um2 synthesized
   * - ``2_floorplan.odb``
     - de4c20c3a236c86d
     - 2,834.0 um2 of cells and macros, 46.15% at the frozen outline
   * - ``3_place_global.odb``
     - e86cc686df06116b
     -
   * - ``3_place_detail.odb``
     - 7c356f4cb382776b
     - 2,921 um2, 48%
   * - ``4_cts.odb``
     - e193fe485447564b
     - setup +43.2 ps, hold +18.9 ps at SS; hold +8.1 ps at FF
   * - ``5_global.odb``
     - c0c03e4a62657a80
     - setup +35.0 ps, hold +18.7 ps at SS; hold +6.3 ps at FF
   * - ``5_route.odb``
     - ee62ca0267bf34c4
     - router passes 4,478, 727, 439, 3, 0
   * - ``5_route.spef``
     - equal but for the ``*DATE`` line
     - repair stage: setup +39.1 ps, hold +6.7 ps at FF before repair, 51
       cells changed, 269 nets routed again

The repair stage, the clock pin stage and the final stage of the two lane
builds also agree: ``5_eco.odb`` (6b93ca1e), ``final.odb`` (2a8fcdb9) and
``final.v`` (c938b6a5) are byte-identical, and the GDS and SPEF files differ
only in their dates. The repair stage changed 51 cells, routed 269 nets
again (router passes 952, 239, 239, 3, 2, 2, 0), and ended at setup +43.3 ps
at SS and hold +7.5 ps at FF; the clock pin stage found no pin over 54 ps at
TT (worst 22.0 ps) and no scan end to trade.

Both lanes' ``signoff run -j 3 --record`` gave SIGNOFF PASS (27 passed), with
the same fifteen figures in ``runs/signoff.csv`` to the last digit, the same
IR drop and the same via count. We name this lane 12.

.. list-table::
   :header-rows: 1

   * - figure
     - lane 11 (release 1.0)
     - lane on another machine at ca0f0d9
     - lane 12, both clones
   * - netlist SHA-256
     - not recorded
     - 660fc2150f34192c
     - 0c3d922b6b6bc9df
   * - cells at synthesis
     - 15,385
     - not known
     - 15,708
   * - setup at SS, hold at FF
     - +38.3 ps, +8.0 ps
     - +31.0 ps, +7.1 ps
     - +42.8 ps, +6.8 ps
   * - IR drop
     - 0.74%
     - 0.78%
     - 0.74%
   * - cell area
     - 2,570.8 um2
     - 2,563.4 um2
     - 2,569.0 um2
   * - wire length
     - 89,803 um
     - not known
     - 90,312 um
   * - power
     - 29.6 mW
     - 29.6 mW
     - 29.58 mW

The ECO lane's stage on lane 12 removed ``_20661_`` as the ``[frozen]``
table now names it, added 2 cells, moved none, and routed in two rounds (6
nets with 1 marker, then 7 with none). Its layer check printed ``PASS layer
check: no wire above M6``. Its ``signoff run -j 3 --record`` gave SIGNOFF PASS
(28 passed, frozen among them: 2 cells added, 1 removed, 0 moved, 7 nets
routed again), setup +41.1 ps at SS, hold +5.9 ps at FF, IR drop 0.74%,
29.58 mW.

The engine's repair stage read setup -9.7 ps and hold -3.6 ps at SS on the
routed database (engine 10 was signed off at +28.1 ps and +0.3 ps), changed
531 cells, routed 1,931 nets again (passes 2,326, 241, 184, 0) and ended at
setup +9.8 ps at SS and hold -2.0 ps at FF. Its clock pin stage then moved
four leaf buffers to their sinks and runs one more repair round. The top
floorplan waits for the engine's views.

The ECO top's ``[frozen]`` table still names ``_27514_``, the tie cell that
drove ``m_axis_tuser[2]`` in release 1.0. In the sorted netlist a tie cell
(``_27353_``) drives that port through a buffer (``_27361_``), so the table
must name the cells that the ECO top's stage removes once it has run on the
new top.

Not yet run at 06:40 UTC: the engine's sign-off, every stage of the top and
the ECO top, the own checks of both revisions, the
release runs, and a build of this commit on a second machine. The machine was
replaced before the engine's clock pin stage ended, and clean build 3 ended
there.

Clean build 4
-------------

Clean build 4 is the same make in a fresh clone of commit 96fffdf on another
machine of this kind, started at 20:12 UTC on 2026-12-29, with an empty build
folder. It was resumed in its folder at the later commits named below.

The lane repeated clean build 3 across the two machines. Every stage's
database has the SHA-256 that clean build 3 recorded (``synth.v`` 0c3d922b,
``2_floorplan.odb`` de4c20c3, ``3_place_global.odb`` e86cc686,
``3_place_detail.odb`` 7c356f4c, ``4_cts.odb`` e193fe48, ``5_global.odb``
c0c03e4a, ``5_route.odb`` ee62ca02, ``5_eco.odb`` 6b93ca1e, ``final.odb``
2a8fcdb9, ``final.v`` c938b6a5). Its ``signoff run --record`` gave SIGNOFF
PASS (27 passed) with the fifteen figures of lane 12, and the ECO lane's gave
SIGNOFF PASS (28 passed) with the sixteen figures of the ECO lane on lane 12,
so ``runs/signoff.csv`` did not change.

The engine did not repeat. Its netlist is the one that clean build 3 made
(SHA-256 6d8291db), but its routed database is not: the repair stage here
read setup +5.3 ps at SS and hold -25.4 ps at FF on the routed database, where
clean build 3 read -9.7 ps and -3.6 ps at SS. Clean build 3 recorded no hash
of the engine's stages, so the first stage that differs is not known. On this
machine the engine repeats: a second clone built it to the same databases
through global routing (``2_floorplan.odb`` ff456b1b, ``3_place_global.odb``
be5016c1, ``3_place_detail.odb`` 07eba7b4, ``4_cts.odb`` 079b8478,
``5_global.odb`` 57bc8b8d).

Three faults stopped the engine here:

- The gate before detailed routing stopped it at setup -27.3 ps at SS and hold
  -28.0 ps at FF, beyond its limits of -25 ps and -20 ps. Hold repair at global routing
  buffers the flops' shared outputs between gated branches, whose leaf nets
  span up to 80 um, and setup pays for it. The repair after detailed routing
  takes both up, so the engine's gate is now -30 ps for setup and hold
  (commit 1282078). Resumed, the routed database read setup +5.3 ps at SS and
  hold -25.4 ps at FF, and the repair stage ended at setup -3.3 ps at SS and
  hold +5.0 ps at FF (1,228 cells changed, 3,759 nets routed again).
- The clock pin stage found three register clock pins over 54 ps at TT
  (67.2, 62.5 and 57.9 ps), each on an upper net of the tree among the leaf
  buffers that it drives, and moved those nets' drivers to the median of
  their sinks. The stage2 buffer of the lerp units moved 56 um, every leaf
  below it moved in latency, and setup at SS fell to -48.0 ps. Such a
  register now goes to the nearest leaf buffer on its net instead (commit
  f1a7a4c), 10.9 to 19.5 um away. The three registers had 172 to 667 ps of
  setup slack and 11.5 ps or more of hold slack.
- The repair round after the clock pin stage stopped in setup repair::

      [ERROR RSZ-0074] Failed to build tree from global routes for pin 'hold7817/Y' and net 'net7815' at grid (166725, 57855): found route to 1 pins, expected 3

  ``hold7817`` is a hold buffer of the repair stage, whose net has four pins
  within two routing cells, and the error came from weighing its removal. On
  that database a trial with a full global route before the repair stopped
  the same way, and a trial without buffer removal ran to setup +2.2 ps at SS
  in the repair's estimate. The round now repairs without buffer removal
  (``flow/clock_repair.tcl``, commit f1a7a4c).

The make was resumed at f1a7a4c at 02:31 UTC on 2026-12-30. The clock pin
stage moved the three registers (``g_stage_gate[1].u_gate.enable`` to
``clkbuf_leaf_6_core_clk_regs``, 19.5 um away, and two lerp registers to
leaves 10.9 and 12.8 um away) and routed 9 nets again. The routed trunk nets
came out shorter than before (the stage2 trunk's load fell from 55.7 to 44.4
fF), the leaf that clocks ``g_lerp[6].u_lerp.delta_x[12]`` arrived 28 ps
earlier, and setup read -32.8 ps at SS and hold -21.5 ps at FF. The round
repaired 6 setup and 183 hold endpoints (14 cells resized, 294 hold buffers)
and ended at setup -2.6 ps at SS and hold +6.1 ps at FF, with the worst clock
pin at 44.7 ps at TT and every scan end within 30.0 ps of the mean.

The engine's ``signoff run --record`` then failed on slack alone (26 passed):
setup -2.6 ps at SS, hold +6.1 ps at FF. The clock pin stage's repair had
estimated +1.3 ps. The same make stopped the top at its floorplan check::

    FAIL reset synchronizers: 8 flops with an asynchronous clear, 2 outside the reset synchronizers {u_reset.core_in_pix_early_n$_DFF_PN0_} {u_reset.pix_in_pix_early_n$_DFF_PN0_}

Those are the second stages of the pixel-side reset synchronizers, which now
also gate ``s_axis_tready``, and synthesis names them after the top's nets.
The check and the top's reset crossings in both revisions' sign-off
configurations now take those names (commit 2e925ad). The same commit adds a
stage after the clock pin stage for the last violations
(``flow/last_repair.tcl``). It reads the extracted timing, keeps the database
of a level that meets it, and gives one that misses one more repair round
with 10 ps of setup margin. The lane read setup +43.3 ps at SS and hold +7.5
ps at FF there, kept its database, and its final database came out
byte-identical (2a8fcdb9). The engine's round resized 28 cells and added 10
hold buffers, with 65 cells changed in all, routed 348 nets again (router
passes 471, 80, 66, 6, 0) and ended at setup +11.1 ps at SS and hold +8.1 ps
at FF. We name this engine 11. Its ``signoff run --record`` at 2e925ad gave
SIGNOFF PASS (27 passed):

.. list-table::
   :header-rows: 1

   * - figure
     - engine 10 (release 1.0)
     - engine 11, first sign-off (f1a7a4c)
     - engine 11 (2e925ad)
   * - setup at SS, hold at FF
     - +28.1 ps, +0.3 ps
     - -2.6 ps, +6.1 ps
     - +10.9 ps, +8.1 ps
   * - IR drop, VDD and VSS
     - 0.51%, 0.56%
     - not read
     - 0.49%, 0.50%
   * - port skew, clock pin slew
     - 37.9 ps, 52.1 ps
     - not read
     - 36.7 ps, 43.3 ps
   * - cells at synthesis
     - 25,971
     - 25,942
     - 25,942
   * - cell area, wire length, power
     - 4,135.3 um2, 220,070 um, 75.30 mW
     - 4,257 um2, not read, not read
     - 4,257.7 um2, 232,858 um, 75.59 mW

The lane's sign-off and the ECO lane's stage and sign-off ran again at
2e925ad, because the lane's final stage reads the new stage's database, and
gave SIGNOFF PASS with the same figures. The top's floorplan check then
passed, and the top was in detailed routing at 07:05 UTC. Not yet run: the
rest of the top, the ECO top, the own checks of both revisions and the
release runs.

Clean build 5
-------------

Clean build 5 is the same make in a fresh clone of commit 92c9118 on a third
machine of this kind, started at 12:53 UTC on 2026-12-30, with an empty build
folder and nothing carried over from clean build 4.

The lane repeated clean builds 3 and 4 to the byte at every stage (``synth.v``
0c3d922b through ``5_route.odb`` ee62ca02, ``5_eco.odb`` 6b93ca1e,
``final.odb`` 2a8fcdb9 and ``final.v`` c938b6a5). Its ``signoff run
--record`` gave SIGNOFF PASS (27 passed) with lane 12's figures (setup +42.8
ps at SS, hold +6.8 ps at FF), and the ECO lane's stage again added 2 cells,
removed ``_20661_`` and moved none, and its sign-off gave SIGNOFF PASS (28
passed, setup +41.1 ps, hold +5.9 ps, no wire above M6).

The engine repeated clean build 4 through detailed placement (netlist
6d8291db, ``2_floorplan.odb`` ff456b1b, ``3_place_global.odb`` be5016c1,
``3_place_detail.odb`` 07eba7b4), and its clock tree stage did not
(``4_cts.odb`` 36b0e8db here, 079b8478 in clean build 4). To find out
whether the stage repeats on one machine, it ran a second time on this
machine, in a scratch folder, from the same ``3_place_detail.odb`` at the
same thread count (5). The second run gave 7c41c055. Its log is the same as
the first up to ``optimize_mirroring``, whose HPWL after mirroring read
194,785.9 um against 194,786.2 um. The two databases have the same cells,
locations and connections, and differ only in the orientation of two hold
buffers of that stage (``hold6266`` R0 against MY, ``hold6936`` R180
against MX). So the clock tree stage of the engine does not repeat even on
one machine, and the difference starts at the mirroring of the tree stage's
hold buffers. Why the mirroring differs was not looked into. The lane's tree
stage has repeated in every build so far.

On its routed database this engine read setup -9.7 ps and hold -3.6 ps at
SS, and +9.8 ps at SS and -2.0 ps at FF after the repair stage, the figures
that clean build 3 recorded on the other machine. The clock pin stage moved
the same three registers to leaf buffers as in clean build 4 and one tree
buffer to the median of its eight register sinks, and its repair round added
89 hold buffers and ended at setup +10.2 ps at SS and hold +6.6 ps at FF.
The last repair stage found nothing to repair and kept that database. We
name this engine 12. Its ``signoff run --record`` gave SIGNOFF PASS (27
passed):

.. list-table::
   :header-rows: 1

   * - figure
     - engine 11 (clean build 4)
     - engine 12 (clean build 5)
   * - setup at SS, hold at FF
     - +10.9 ps, +8.1 ps
     - +8.8 ps, +6.6 ps
   * - IR drop, VDD and VSS
     - 0.49%, 0.50%
     - 0.49%, 0.50%
   * - port skew at SS, clock pin slew at TT
     - 36.7 ps, 43.3 ps
     - 32.1 ps, 42.8 ps
   * - cell area, wire length, power
     - 4,257.7 um2, 232,858 um, 75.59 mW
     - 4,180.0 um2, 228,165 um, 75.36 mW

``runs/signoff.csv`` and ``runs/mandolin_engine_routed.png`` now come from
engine 12. The top's floorplan check passed on engine 12's views, and its
global route ended at setup -3.6 ps at SS and hold +0.2 ps at FF, within
its gate (clean build 4, on engine 11: +0.1 ps and +0.4 ps). The top was in
detailed routing at 18:05 UTC. Not yet run: the rest of the top, the ECO
top, the own checks of both revisions and the release runs.

Clean build 6
-------------

Clean build 6 is the same make in a fresh clone of commit 66d84f3 on a
fourth machine of this kind, started at 22:30 UTC on 2026-12-30, with an
empty build folder and nothing carried over from clean build 5. The flow
and the RTL are those of clean build 5.

The lane repeated clean builds 3, 4 and 5 to the byte (``synth.v`` 0c3d922b
through ``5_route.odb`` ee62ca02 and ``final.odb`` 2a8fcdb9), and its
``signoff run --record`` gave SIGNOFF PASS (27 passed) with lane 12's
figures at 23:35 UTC. The ECO lane's stage again removed ``_20661_``, added
2 cells and moved none, and its sign-off gave SIGNOFF PASS (28 passed, setup
+41.1 ps at SS, hold +5.9 ps at FF).

The engine repeated clean build 4, not clean build 5: its clock tree stage
gave ``4_cts.odb`` 079b8478 and its global route ``5_global.odb`` 57bc8b8d,
the databases that clean build 4 recorded on another machine. Every later
stage then went as in clean build 4. Its global route read setup -27.3 ps
at SS and hold -28.0 ps at FF at the gate, the routed database setup +5.3
ps at SS and hold -25.4 ps at FF, the repair stage changed 1,228
cells and routed 3,759 nets again (setup -3.3 ps at SS, hold +5.0 ps at FF),
the clock pin stage moved the same three registers to leaf buffers and its
round ended at setup -2.6 ps at SS, and the last repair round ended at
setup +11.1 ps at SS and hold +8.1 ps at FF. Its ``signoff run --record``
gave SIGNOFF PASS (27 passed) with every figure of engine 11 (setup +10.9
ps at SS, hold +8.1 ps at FF, 4,257.7 um2, 232,858 um, 75.59 mW), so this
is engine 11 again, and ``runs/signoff.csv`` and
``runs/mandolin_engine_routed.png`` now come from it. The engine's clock
tree stage has so far given 079b8478 in two builds on two machines and two
other databases in clean build 5.

The top's floorplan check passed on engine 11's views at 01:02 UTC, and its
global route ended at setup +0.1 ps at SS and hold +0.4 ps at FF, the
figures of clean build 4's top on engine 11. Detailed routing took 69
minutes on 12 threads (16.3 GB peak) and ended with no violation at 02:22
UTC. On its own extraction the routed top read setup +12.8 ps at SS and hold
-11.1 ps at FF. The first repair round inserted 344 hold buffers, changed
1,054 cells in all (420 of them legalized with a free site on each side)
and routed 3,225 nets again. The free site beside each new cell did not
keep its route clear of DRT-1231::

    [ERROR DRT-1231] Pin u_merge.g_lane\[2\].u_lane.g_beat\[3\].g_slot\[5\].value\[5\]$_DFF_P_/SE does not have access point
    eco: DRT-1231 at u_merge.g_lane\[2\].u_lane.g_beat\[3\].g_slot\[5\].value\[5\]$_DFF_P_/SE, round 1: the wire of net885 is removed

The pin is a merge slot flop's scan enable, a kind that earlier builds met
too (the top's settings list them beside ``repair_padding``).
The stage's recovery removed that net's wire and started the route again in
the same session at 02:58 UTC. That route read 9,000 violations after its
first pass and 2,976 after its second, and stopped in its third on two more
pins::

    [ERROR DRT-1231] Pin u_decoder.skid_data\[87\]$_DFF_P_/SI does not have access point
    [ERROR DRT-1231] Pin u_fifo.entry\[168\]$_DFF_P_/SI does not have access point

Both wires were removed and the route started again before 03:48 UTC,
from its first pass: 10,456 violations after it, 4,432 after the second,
and 4,370 at 60% of the third at 04:03 UTC. Each restart routes every one
of the round's nets again, so the round had taken over 100 minutes by then.
Clean build 6 was stopped there, with the top in its first repair round
(the recovery allows one more restart before the stage fails). Not yet run:
the rest of the top's repair rounds, its clock pin and last repair stages,
its final database and sign-off, the ECO top, the own checks of both
revisions and the release runs. The top's detailed route and everything
before it stand in the build folder, and from commit 622db03 a stopped make
resumes the repair stage at the round in which it stopped.
