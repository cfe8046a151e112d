==========================================
Top 6: clock taps by arrival and the repair
==========================================

Top 6 starts from the placed database of top 5 (same netlist, floorplan and
placement) and changes the clock tree and the repair after global route.

Clock tree
==========

In top 5 the tree builder put the five partitions' clock pins and the
top's 151 clock gates on one macro tree, and balanced the register tree
against the partitions' own insertion delay with a chain of delay buffers at
its root. Its own report and our arrival script read, at SS:

.. code-block:: text

   [INFO CTS-0011]  Clock net "core_clk" for macros has 156 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 844 sinks.
   [INFO CTS-0036]  inserted 110 delay buffers

   core_clk flop         n= 4707 min 636.1 mean 715.2 max 818.4
   core_clk mandolin_engine     n= 1 302.8
   core_clk mandolin_lane       n= 4 min 411.8 max 502.6
   core_clk fakeram_256x64      n= 8 min 846.6 max 909.0

The lanes' registers sit about 190 ps and the engine's about 290 ps behind
their clock pins (the mean of the shortest and longest clock paths in each
view at SS), so the top's registers were clocked 60 to 125 ps after the
partitions' and the line buffers 130 to 190 ps after the top's registers.
Hold repair after the tree left -148 ps at SS (RSZ-0064).

The flow now takes the partitions' clock pins off the root with the
macros' before the tree (``clock_taps arrival``, ``flow/clock_taps.tcl``).
After the tree, each of them gets a buffer at its pin, driven from the tree
node whose arrival suits it: a partition's pin gets the registers' mean
arrival less its view's insertion, a line buffer the registers' mean. The
choice assumes about 20 ps for the buffer and the wire at the tree's
estimate, and up to three rounds fit the wire term to what was measured.
Nodes within 150 um come first.

.. code-block:: text

   core_clk registers: 4703, arrival 406.3 to 485.1 ps, mean 442.9 ps at SS
   round 3: u_lane0/core_clk at 255.3 ps, target 255.8 ps
   round 3: u_lane2/core_clk at 267.1 ps, target 255.8 ps
   round 3: u_engine/core_clk at 159.1 ps, target 156.9 ps
   round 3: u_gatherer.u_memory.g_bank\[7\].u_sram.u_macro/clk at 583.5 ps, target 442.9 ps
   corner ss: setup 9.5 ps, hold 15.3 ps
   corner ff: setup 206.2 ps, hold 8.0 ps

The tree builder still inserts 48 delay buffers to balance the clock gates'
branches, but the registers' spread fell from 182 to 79 ps and their mean
from 715 to 443 ps. Hold after the tree is met at both corners, with 3,264
hold buffers (the ``s_axis_`` inputs take about 220 ps at SS, because their
0 ns minimum delay counts from the ``pix_clk`` pin, and the gatherer's
inputs to the late line buffers). This run's tree stage also freed the kit's
delay cells for hold repair, which used none of them, so the setting was
dropped.

The line buffers 4 to 7 missed their target by up to 140 ps, because no node
within 150 um of them arrives early enough, and rounds 2 and 3 kept them on
one leaf. Their read paths into the dispatch's segment registers are among
the worst paths at global route (+4.5 ps).

A variant (top 6c, not in the flow) gave each pin a chain of buffers from an
earlier node, one every 80 um at most, with the line buffers 50 ps ahead of
the registers. It put the line buffers within 53 ps of that target and the
partitions within 17 ps, but hold repair after the tree took 4,620 buffers
against 3,264 and left setup at +1.8 ps. Its first global route read
-1,142 ps of setup and -743 ps of hold, and after repair -382 ps and
-656 ps, on detours of the chains' clock nets, so it was not carried on.

Global route and repair
=======================

The first global route converged with no overflow after extra iterations,
and read -672 ps at SS before repair. The worst path crossed the spine from
the decoder to the engine's ``ld_data`` pins, with 1.1 ns on one placement
buffer that drove a long low-metal route:

.. code-block:: text

     1   90.2  153.4   76.5  599.5 v place3460/Y (BUFx2_ASAP7_75t_L)
     1   15.4  121.4 1104.3 1703.8 v place3459/Y (BUFx3_ASAP7_75t_L)
                64.6    0.3 1781.0 ^ u_engine/ld_data[25] (mandolin_engine)

The engine's 192 ``ld_data`` pins spread over 174 um of its top edge, so
most of those nets run along the spine, which the dispatch bus, the
broadcast, the band returns and the configuration share.

In top 5 a full route after repair put these nets on detours of over 1 ns
(-826 ps). The top now repairs with the incremental router
(``repair_route incremental``), which reroutes only the nets that repair
changed, and runs one hold round. After the setup and slew repair and the
hold round:

.. code-block:: text

   corner ss: setup -51.0 ps, hold 10.5 ps
   corner ff: setup 195.4 ps, hold -5.5 ps
   tns max -61.4

Seventeen pins remain over the 320 ps slew limit. ``test_mode`` reads
900 ps on its branch from the left edge to the reset synchronizers at the
inner corner, because repair leaves a net under case analysis alone (a
repair with the port freed fixed it on the same database). A branch of the
register tree in the spine reads 364 ps, and a long net around the engine
536 ps.

A third repair, routed incrementally as well, with ``test_mode`` freed
(top 6b, same tree), fixed ``test_mode`` but sent the new buffers' nets on
detours: setup -1,574 ps at SS and 4.4 ns of slew on the engine's input
nets. The flow keeps two repairs, and top 6 went to detailed routing from
-51 ps (``setup_gate -60``, ``hold_gate -10``).

Detailed route
==============

The first detailed route of top 6 (6 threads) took the markers from 10,972
after pass 0 to 3,240, 2,428, 452, 293, 188, 122, 66 and 63 after pass 8 in
about 140 minutes. Passes 9 to 11 re-guide the tiles and took about 18
minutes each for 63, 63 and 61 markers, all shorts, end-of-line and spacing
markers on M2 to M4 in the spine between x 150 and 200 um, where the
engine's ``ld_data`` pins meet the broadcast's crossing and the dispatch
bus. We stopped it in pass 11, since it could not end in this session, and
routed again with the router bounded at pass 8 (``route_iterations``).

The bounded route (14 threads) went through the same counts, 10,972 to 66
after pass 7 and 63 after pass 8, in 77 minutes, and wrote the database with
those 63 markers. The stage on extracted parasitics ran without repair
(``eco_repair 0``):

.. code-block:: text

   routed, corner ss: setup -29.3 ps, hold 0.8 ps
   routed, corner ff: setup 208.8 ps, hold -5.3 ps
   eco: 0 cells added, moved or resized
   tns max -34.1

Detailed routing gained 22 ps of setup over global route. The worst setup
path now runs from the dispatch's beat counter to ``sp_load[1]`` (-29.3 ps),
and the worst hold paths (-5.3 ps at FF) are the gatherer's slot registers
into the line buffers, which are clocked late. Fifty-one pins are over the
slew limit: the eight loads of ``test_mode`` at the inner corner (960 ps)
and a few long nets in and beside the spine (up to 388 ps).

Sign-off
========

``signoff run signoff/mandolin_top.toml`` ran in full on top 6, with the
partitions as their hand-off views. Excerpts:

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 39 s
           fail constant_output: 1 constant outputs not listed under [[allow]] what = "constant_output": m_axis_tuser[2]
   FAIL  crossings    1 of 2 items passed, 293 s
           fail unlisted/func: 1602 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to ...
   FAIL  electrical   12 of 19 items passed, 580 s
           fail slew/func/SS: 49 pins over; worst _27458_/A1 0.9597 ns (at most 0.32), _27453_/A 0.9596 ns (at most 0.32)
           fail port_buffers: 26 ports meet logic with no buffer or pad between: scan_in[0], scan_in[10], ...
   FAIL  slack        34 of 39 items passed, 586 s
           fail setup/func/SS: -0.029317 ns (at least 0), ... 2 of 14646 endpoints miss, by 0.0341 ns in all
           fail hold/func/FF: -0.005306 ns (at least 0), ... 28 of 14636 endpoints miss, by 0.06732 ns in all
   PASS  clocks       16 of 16 items passed, 696 s
   FAIL  lvs          5 of 7 items passed, 978 s
           fail gds/wires: 11 wires, vias or pins of the database are missing from the GDS: on M2 at 272.454 43.083 um, ...
           fail shorts: 8 shorts: VDD to _00872_ to _03958_ to _07083_, net3602 to net3831, ...
   FAIL  ir           0 of 2 items passed, 1003 s
           fail drop/VDD: 6.801 % (at most 2), 47.6 mV at u_engine (142.008, 57.327)

The run ended after about 40 minutes, most of it in DRC:

.. code-block:: text

   FAIL  routing      4 of 27 items passed, 1322 s
           fail rules/Corner_Spacing/M3: 2226 in .../routing/violations.txt: VSS and _07798_ at 179.632 119.364 um, ...
   FAIL  drc          2 of 10 items passed, 2374 s
           fail rule/M3.S.6: 1957 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (268.84, 118.16) ...
           fail rule/V1.M2.EN.2: 19920 of 'enclosure of V1 by M2 on one side : 5nm' ...
           note: the deck ran on 266 of the die's 1326 windows; --seed draws others
   FAIL  levels       0 of 2 items passed, 0 s
   SIGNOFF FAIL mandolin_top (not signed off): 20 passed; failed: structure, crossings, routing, ir, drc, lvs, slack, electrical, levels

Bench, coverage, mutants, equivalence, gate-level simulation, placement,
grid, power, clocks, constraints and macros pass. The top's configuration had
no crossing entries and did not list ``m_axis_tuser[2]``, which the design
drives 0 on purpose. Both are now in ``signoff/mandolin_top.toml``, and a run
of only those two checks (``--only crossings,structure``) passes both. The
other misses stand in ``signoff/pending``.

Figures
=======

.. list-table::
   :header-rows: 1

   * - stage
     - top 5
     - top 6
   * - registers' arrival at SS after the tree (ps)
     - 636 to 818
     - 406 to 485
   * - setup / hold after the tree, SS (ps)
     - +3.5 / -148.2
     - +9.5 / +15.3
   * - setup before repair at global route, SS (ps)
     - -41.7
     - -671.8
   * - setup / hold after repair at global route (ps)
     - -826.0 / -152.6
     - -51.0 / -5.5
   * - wire length at global route (um)
     - 325,254
     - 340,341
   * - router markers at the end
     - 89 after pass 4, stopped
     - 63 after pass 8
   * - setup / hold, extracted (ps)
     - not routed
     - -29.3 / -5.3

Runs and threads
================

Top 6 ran its clock tree with 5 threads, its global route with 5 and its
bounded detailed route with 14, in a scratch folder, with the scripts of
commit e34dd79. Its databases were then placed under ``build/mandolin_top/``
with the stage stamps, and make went on from the stage on extracted
parasitics with 14 threads (views with 3).
