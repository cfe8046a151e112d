====
Runs
====

Each run that decided something has a record beside this table. For placed
runs, slack is at SS with ideal clocks and placement parasitics, and the
overflow is the global placer's estimate. For routed runs, slack is sign-off's
on extracted parasitics (setup at SS, hold at the worst corner), the overflow
is the global router's after repair, and DRC counts the markers that sign-off
judges.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow (tiles)
     - DRC
     - area (um2)
     - record
   * - lane 1
     - lane, 49.00 x 133.38 um
     - placed
     - -362.1
     - -494,802
     - not read
     - not read
     - not routed
     - 2,888
     - lane scan enable
   * - lane 2
     - lane, 49.00 x 133.38 um
     - placed
     - +40.9
     - 0
     - -7.4
     - not read
     - not routed
     - 2,904
     - lane scan enable
   * - lane 3
     - lane, 52.70 x 123.66 um
     - placed
     - +2.4
     - 0
     - -7.6
     - 174 (0.88%)
     - not routed
     - 2,912
     - lane and engine placement
   * - engine 1
     - engine, 212.98 x 111.78 um
     - placed
     - +7.0
     - 0
     - not read
     - not read
     - not routed
     - 12,229
     - lane and engine placement
   * - engine 2
     - engine, 213.84 x 111.78 um
     - placed
     - +33.6
     - 0
     - -7.4
     - 1,071 (1.46%)
     - not routed
     - 12,274
     - lane and engine placement
   * - lane 4
     - lane, routed
     - sign-off
     - -5.3
     - -26.3
     - +2.4
     - 0
     - 0
     - 3,201
     - lane and engine routing
   * - lane 5
     - lane, routed
     - sign-off
     - +8.9
     - 0
     - +4.5
     - 0
     - 0
     - 3,192
     - lane and engine routing
   * - lane 6
     - lane, routed
     - sign-off, OPEN
     - +5.4
     - 0
     - +4.3
     - 0
     - 0
     - 3,192
     - lane and engine routing
   * - engine 3
     - engine, global route
     - stopped at global route
     - -0.4
     - -0.4
     - -8.5
     - 0
     - not routed
     - 12,687
     - lane and engine routing
   * - engine 4
     - engine, routed
     - sign-off
     - +30.2
     - 0
     - -5.8
     - 0
     - 6 router markers
     - 12,704
     - lane and engine routing
   * - top 1
     - top, L of 500 x 250 um
     - placed
     - +44.0
     - 0
     - not repaired
     - not read
     - not routed
     - see record
     - top floorplan
   * - top 2
     - top, L of 500 x 250 um
     - placed
     - +17.8
     - 0
     - not repaired
     - not read
     - not routed
     - 58,744
     - top floorplan
   * - top 3
     - top, L of 500 x 250 um
     - placed
     - +25.2
     - 0
     - not repaired
     - not read
     - not routed
     - 59,296
     - top floorplan
   * - top 4a to 4c
     - top 3's placement, global route only
     - stopped at global route
     - not read
     - not read
     - not read
     - 63,710 / 15,035 / 37,738 (reserve 25%, none, 20% on M2)
     - not routed
     - 59,296
     - top routability
   * - lane 7
     - lane, sliced input, routed
     - sign-off, OPEN
     - +41.6
     - 0
     - +8.1
     - 0
     - 0
     - 3,158
     - lane and engine closure
   * - engine 5
     - engine, banks 0.54 um apart, routed
     - sign-off, OPEN
     - +13.6
     - 0
     - -3.6
     - 0
     - 0
     - 12,743
     - lane and engine closure
   * - top 5
     - top, L of 500 x 250 um, on lane 7 and engine 5
     - detailed route, stopped after 4 passes
     - -826.0 at global route
     - -5,379
     - -152.6 at global route
     - 0
     - 89 router markers after the 4th pass
     - 60,257
     - top routing
   * - top 6
     - top, clock taps by arrival, on lane 7 and engine 5
     - sign-off, FAIL
     - -29.3
     - -34
     - -5.3
     - 0
     - 63 router markers, 8 shorts at LVS
     - 60,273
     - top clock tree
   * - top 6b
     - top 6's tree, a third repair after global route
     - global route
     - -1,574.0 at global route
     - -5,537
     - -5.5 at global route
     - 0
     - not routed
     - not read
     - top clock tree
   * - top 6c
     - top 6 with chains of clock taps
     - global route
     - -381.9 at global route
     - not read
     - -656.3 at global route
     - 0
     - not routed
     - not read
     - top clock tree
   * - lane 8
     - lane, 52.70 x 123.66 um
     - signed off (PASS)
     - +13.8
     - 0
     - +8.4 (FF)
     - 0
     - 0
     - 2,557
     - partition closure
   * - engine 6
     - engine, 213.84 x 111.78 um
     - signed off (OPEN: clock pin slew)
     - +27.4
     - 0
     - +0.6 (FF)
     - 0
     - 0
     - 4,136
     - partition closure
   * - engine 8
     - engine, 213.84 x 111.78 um
     - signed off (PASS)
     - +28.1
     - 0
     - +0.3 (FF)
     - 0
     - 0
     - 4,135
     - partition closure
   * - top 7
     - top, 500 x 250 um L
     - signed off (OPEN: hold, slew, levels)
     - +7.1
     - 0
     - -20.4 (FF)
     - 0
     - 0
     - 4,484
     - top closure
   * - top 8
     - top, 500 x 250 um L
     - signed off (FAIL: stale pending rows for hold and levels; OPEN: slew on 3 pins)
     - +14.2
     - 0
     - +6.6 (FF)
     - 0
     - 0
     - 4,510
     - top closure
   * - top 9
     - top, 500 x 250 um L
     - signed off (PASS)
     - +11.8
     - 0
     - +7.8 (FF)
     - 0
     - 0
     - 4,511
     - top closure
   * - ECO lane on lane 8
     - lane, 52.70 x 123.66 um
     - signed off (PASS)
     - +13.4
     - 0
     - +6.7 (FF)
     - not read
     - 0
     - not read
     - ECO lane rounding
   * - ECO top on top 9
     - top, 500 x 250 um L
     - ECO routing failed (285 markers, one new net unrouted)
     - not read
     - not read
     - not read
     - not read
     - not routed
     - not read
     - ECO top full-scale flag
   * - ECO top on top 9, guides for every net
     - top, 500 x 250 um L
     - ECO routing failed (287 markers at x 1 to 4 um)
     - not read
     - not read
     - not read
     - not read
     - not routed
     - not read
     - ECO top full-scale flag
   * - ECO top on top 9, cells out of the port column
     - top, 500 x 250 um L
     - held-wiring rounds: 40, 26, 24, 28 markers; whole-database route stayed at 227
     - not read
     - not read
     - not read
     - not read
     - not routed
     - not read
     - ECO top full-scale flag
   * - lane 9 (clean build 1)
     - lane, 52.70 x 123.66 um
     - signed off (PASS)
     - +30.4
     - 0
     - +7.1 (FF)
     - not read
     - 0
     - not read
     - clean build
   * - engine 9 (clean build 1)
     - engine, 213.84 x 111.78 um
     - signed off (PASS)
     - +28.1
     - 0
     - +0.3 (FF)
     - not read
     - 0
     - not read
     - clean build
   * - ECO lane on lane 9 (clean build 1)
     - lane, 52.70 x 123.66 um
     - signed off (PASS)
     - +30.4
     - 0
     - +7.1 (FF)
     - not read
     - 0
     - not read
     - clean build
   * - top 10 (clean build 1), before the clock pin stage
     - top, L of 500 x 250 um
     - sign-off stopped with the machine; clocks failed (69.0 ps at TT)
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - clean build
   * - top 10 (clean build 1)
     - top, L of 500 x 250 um
     - signed off (PASS)
     - +27.4
     - 0
     - +2.9 (FF)
     - not read
     - 0
     - 4,571.7
     - clean build
   * - ECO top on top 10, before the clock pin stage's repair round
     - top, L of 500 x 250 um
     - routed to 0 markers; run stopped
     - +18.9 (flow)
     - 0 (flow)
     - -4.1 (FF, flow)
     - not read
     - not run
     - not read
     - ECO top
   * - ECO top on top 10 (clean build 1)
     - top, L of 500 x 250 um
     - SIGNOFF FAIL on frozen alone (list of allowed changes)
     - +23.2
     - 0
     - +2.6 (FF)
     - not read
     - 0
     - 4,577.3
     - ECO top
   * - ECO top on top 10 (clean build 1), list of allowed changes corrected
     - top, L of 500 x 250 um
     - signed off (PASS)
     - +23.2
     - 0
     - +2.6 (FF)
     - not read
     - 0
     - 4,577.3
     - ECO top
   * - lane 11 (clean build 2)
     - lane, 52.70 x 123.66 um
     - signed off (PASS)
     - +38.3
     - 0
     - +8.0 (FF)
     - not read
     - 0
     - 2,570.8
     - clean build
   * - engine 10 (clean build 2)
     - engine, 213.84 x 111.78 um
     - signed off (PASS)
     - +28.1
     - 0
     - +0.3 (FF)
     - not read
     - 0
     - 4,135.3
     - clean build
   * - ECO lane on lane 11 (clean build 2)
     - lane, 52.70 x 123.66 um
     - signed off (PASS)
     - +40.7
     - 0
     - +8.0 (FF)
     - not read
     - 0
     - 2,570.8
     - clean build
   * - top 11 (clean build 2), commit 19e1bfb
     - top, L of 500 x 250 um
     - sign-off stopped after 25 checks; clocks failed (port skew 47.0 ps at TT, 50.8 ps at FF, against 44.4)
     - +7.5 (flow)
     - 0 (flow)
     - +4.1 (FF, flow)
     - not read
     - 0 markers (flow)
     - not read
     - clean build
   * - ECO lane on lane 11 (clean build 2), commit 2f0b809
     - lane, 52.70 x 123.66 um
     - signed off (PASS)
     - +40.7
     - 0
     - +8.0 (FF)
     - not read
     - 0
     - 2,570.8
     - clean build
   * - top 11 (clean build 2), commit f3d335c
     - top, L of 500 x 250 um
     - signed off (PASS)
     - +12.0
     - 0
     - +4.1 (FF)
     - not read
     - 0
     - 4,520.1
     - clean build
   * - ECO top on top 11 (clean build 2), commit f3d335c
     - top, L of 500 x 250 um
     - ECO stage failed its route check (3 new markers on one routed net)
     - not read
     - not read
     - not read
     - not read
     - 3 (stage's check)
     - not read
     - clean build
   * - ECO top on top 11 (clean build 2), commit 2f0b809
     - top, L of 500 x 250 um
     - signed off (PASS); 55 cells added, 1 removed, 0 moved
     - +5.4
     - 0
     - +3.9 (FF)
     - not read
     - 0
     - 4,525.8
     - clean build
   * - lane 12 (clean build 3, and again in a second clone), commit 6d03277
     - lane, 52.704 x 123.66 um
     - signed off (PASS)
     - +42.8
     - 0
     - +6.8 (FF)
     - not read
     - 0
     - 2,569.0
     - releases (release 1.0.1)
   * - ECO lane on lane 12 (clean build 3), commit 6d03277
     - lane, 52.704 x 123.66 um
     - signed off (PASS); 2 cells added, 1 removed, 0 moved
     - +41.1
     - 0
     - +5.9 (FF)
     - not read
     - 0
     - 2,569.1
     - releases (release 1.0.1)
   * - lane 12 again (clean build 4, another machine), commit 2e925ad
     - lane, 52.704 x 123.66 um
     - signed off (PASS), databases byte-identical to clean build 3's
     - +42.8
     - 0
     - +6.8 (FF)
     - not read
     - 0
     - 2,569.0
     - releases (release 1.0.1)
   * - ECO lane on lane 12 (clean build 4), commit 2e925ad
     - lane, 52.704 x 123.66 um
     - signed off (PASS); 2 cells added, 1 removed, 0 moved
     - +41.1
     - 0
     - +5.9 (FF)
     - not read
     - 0
     - 2,569.1
     - releases (release 1.0.1)
   * - engine 11 (clean build 4), commit f1a7a4c
     - engine, 213.84 x 111.78 um
     - sign-off failed on slack alone, after the clock pin stage
     - -2.6
     - not read
     - +6.1 (FF)
     - not read
     - 0
     - 4,257
     - releases (release 1.0.1)
   * - engine 11 (clean build 4), commit 2e925ad
     - engine, 213.84 x 111.78 um
     - signed off (PASS), after the last repair round
     - +10.9
     - 0
     - +8.1 (FF)
     - not read
     - 0
     - 4,257.7
     - releases (release 1.0.1)
   * - lane 12 again (clean build 5, a third machine), commit 92c9118
     - lane, 52.704 x 123.66 um
     - signed off (PASS), databases byte-identical to clean builds 3 and 4
     - +42.8
     - 0
     - +6.8 (FF)
     - not read
     - 0
     - 2,569.0
     - releases (release 1.0.1)
   * - ECO lane on lane 12 (clean build 5), commit 92c9118
     - lane, 52.704 x 123.66 um
     - signed off (PASS); 2 cells added, 1 removed, 0 moved
     - +41.1
     - 0
     - +5.9 (FF)
     - not read
     - 0
     - 2,569.1
     - releases (release 1.0.1)
   * - engine 12 (clean build 5), commit 92c9118
     - engine, 213.84 x 111.78 um
     - signed off (PASS); the last repair round found nothing to repair
     - +8.8
     - 0
     - +6.6 (FF)
     - not read
     - 0
     - 4,180.0
     - releases (release 1.0.1)
   * - lane 12 again (clean build 6, a fourth machine), commit 66d84f3
     - lane, 52.704 x 123.66 um
     - signed off (PASS), databases byte-identical to clean builds 3 to 5
     - +42.8
     - 0
     - +6.8 (FF)
     - not read
     - 0
     - 2,569.0
     - releases (release 1.0.1)
   * - ECO lane on lane 12 (clean build 6), commit 66d84f3
     - lane, 52.704 x 123.66 um
     - signed off (PASS); 2 cells added, 1 removed, 0 moved
     - +41.1
     - 0
     - +5.9 (FF)
     - not read
     - 0
     - 2,569.1
     - releases (release 1.0.1)
   * - engine 11 again (clean build 6), commit 66d84f3
     - engine, 213.84 x 111.78 um
     - signed off (PASS), with clean build 4's clock tree and figures
     - +10.9
     - 0
     - +8.1 (FF)
     - not read
     - 0
     - 4,257.7
     - releases (release 1.0.1)
   * - top with the s_axis_tready mend (clean build 6), commit 66d84f3
     - top, 500 x 250 um less a quarter
     - routed (0 violations); first repair round stopped in its route after two DRT-1231 restarts
     - +12.8 (own extraction)
     - not read
     - -11.1 (FF)
     - 0
     - 0 after detailed route
     - 60,287 (design area at global route)
     - releases (release 1.0.1)

Engine 1 ran on the RTL before the interpolators got their own weight registers. Its worst path
then was ``g_lerp[5].u_lerp.final_sum_q[8]`` to ``u_gearbox.buffer[263]``
(19 cells). The hold column is the worst hold slack before the tree, which the
flow does not repair yet.
