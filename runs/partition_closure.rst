=========================
Lane and engine closure
=========================

Lane 6 and engine 4 left four classes of miss (``runs/partition_routing.rst``):
one slew at the lane, and at the engine six M4 spacing markers, 5.8 ps of
hold, clock pin slew on 22 pins and port skew on 3 registers. Lane 7 and
engine 5 are the runs that followed, both built by make from a clean stage
list (``make lane-views``, ``make engine-views``). Lane 7 also carries the
lane's new sliced input (design review L1), so its netlist differs from lane
6. Both used 8 threads for the engine and 4 for the lane.

Causes and fixes
================

Spacing where the banks abut
    The engine stacked its banks at exactly 42 um, so each upper bank's
    lowest pin lay 0.05 um above the lower bank's obstruction. The banks now
    stand two rows (0.54 um) apart. Engine 5 has no router marker.

Clock pin slew and port skew
    A bank's clock pin hung straight on the nearest ungated leaf net, which
    then drove a 36.7 fF pin at the end of a long wire. Each macro clock pin
    now gets a buffer of its own, a copy of that leaf buffer, driven by the
    leaf net and placed at the pin. A first try put the copy beside the leaf
    buffer on its parent net, and clocked the banks 150 ps after the
    registers (484 ps against a register mean of about 300 at SS, at the
    tree stage). Below the leaf, the banks sit about 50 ps after their
    leaf's registers. Engine 5 passes port skew (40.7 ps against 44.4) and
    has one clock pin over the slew limit (61.3 ps against 60, a flop on the
    ungated tree).

Slew and hold after detailed routing
    Repair ran only on global-route parasitics, and extraction read one
    select net at 362 ps and moved hold by up to 20 ps. A new stage
    (``flow/route_eco.tcl``, ``5_eco.odb``) extracts the routed database,
    repairs slew, setup and hold (8 ps margin) on those parasitics, updates
    the guides and routes the design again in full. Opening only the changed
    nets on the old wires was tried first, on lane 6: the router's first
    pass then reported over 500,000 markers, and we stopped it.

The new stage rerouted the engine after 854 changed cells in about 20
minutes at 8 threads, and the lane after 27 in about 12 at 4.

::

  engine 5, 5_eco.log
  routed, corner ss: setup 10.6 ps, hold -21.4 ps
  routed, corner ff: setup 179.4 ps, hold -17.4 ps
  eco: 854 cells added, moved or resized
  corner ss: setup 15.2 ps, hold 13.0 ps
  corner ff: setup 181.0 ps, hold -3.6 ps

A net named like an instance read back from SPEF as that instance's pins
(``STA-1652 ... pin clock_macro_23115_clk:6 not found``), since the macro
buffers and their nets shared names. The ECO stage renames such nets before
extraction.

Results
=======

Figures from the flow's logs and from ``signoff run`` at commit ff32784 plus
the changes recorded here (engine) and at the RTL of 2a9a453 (lane).

.. list-table::
   :header-rows: 1

   * - figure
     - lane 6
     - lane 7
     - engine 4
     - engine 5
   * - placed WNS (ps)
     - +2.4
     - +78.3
     - +33.6
     - +9.7
   * - hold buffers at the tree
     - 2,949
     - 2,280
     - not read
     - 4,865
   * - routed setup / hold before the repair stage (ps)
     - +6.0 / +4.3
     - +39.6 / +0.3
     - no stage
     - +10.6 / -21.4
   * - sign-off setup / hold (ps)
     - +5.4 / +4.3
     - see below
     - +30.2 / -5.8
     - +13.6 / -3.6
   * - router markers
     - 0
     - 0
     - 6
     - 0
   * - clock pin slew at TT (ps)
     - 57.8
     - see below
     - 75.0 on 22 pins
     - 61.3 on 1 pin
   * - port skew (ps)
     - pass
     - see below
     - 48.2
     - 40.7
   * - IR drop
     - 0.74%
     - see below
     - 0.65%
     - 0.57%
   * - verdict
     - OPEN (one slew)
     - see below
     - FAIL
     - FAIL (clock slew, hold, and two stale pending rows)

Engine 5's FAIL came from its pending rows: the rows for the spacing
markers and the port skew no longer had anything under them and were
removed, and the hold and clock slew rows now give the new figures. Its
clock skew is 87.7 ps at SS, over the project's own budget of 60 ps. Most
of it is in the tree builder's balance of the ungated registers against the
clock gates' branches, which a delay chain of eight buffers at the top of
the ungated tree sets, and we have not changed that.

Not done
========

- The engine's last hold path and clock pin were not repaired. A second round
  of the repair stage would take another full route.
- The runs reused the global-route databases of the day's earlier build when
  ``flow/route_global.tcl`` gained the top's reserve setting (make's ``-o``
  on both ``5_global.odb``). The setting leaves the partitions' 25% as it
  was, so a clean rebuild routes them the same way.

Lane 8: signed off
==================

Lane 8 is the lane rebuilt by make from synthesis with the flow of commit
562dd7f, with the rule that every signal port but the clock gets a buffer
(``sp_shift`` included), the repair on extracted parasitics at SS, TT and FF,
and extraction in a session of its own. The repair added or moved 249 cells
and routed only their 404 nets again. The router's first pass reported 936
markers and its fourth none, in about ten minutes where the full reroute of
lane 7 had taken 35.

``signoff run signoff/mandolin_lane.toml --record`` gave::

  SIGNOFF PASS mandolin_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - lane 7
     - lane 8
   * - setup at SS
     - +41.6 ps
     - +13.8 ps (``core_rst_n`` to ``round_position[2]``)
   * - hold
     - +8.1 ps
     - +8.4 ps at FF
   * - clock pin slew at TT
     - 29.6 ps
     - 21.0 ps
   * - port skew at SS
     - 11.4 ps
     - 11.3 ps
   * - IR drop
     - 0.74%
     - 0.74%
   * - port buffers
     - ``sp_shift`` without one
     - pass
   * - verdict
     - OPEN
     - PASS

The first run of lane 8 failed only on its stale pending row for the port
buffer and on the record check, since setup moved from +41.6 to +13.8 ps.
The row was removed and the run repeated with ``--record``. The lane's own
checks (scan shift, four-state, SLVT share, utilization, clock tree and
clock-path slew) pass on its final database (``make -k ... SCAN_STAGE=final``).
Its clock skew at SS is 44.8 ps with the register file macros (31.3 ps over
the registers alone), and the view states its tree within 0.1 ps of the layout.

Engine 6: one class open
========================

Engine 6 is the engine rebuilt by make with the flow of commit 562dd7f: a
buffer on every port, the ``ld_`` pins on the upper half of its right edge
(204 pins, facing the decoder), and the repair on extracted parasitics at
three corners with only the changed nets routed again. Its hold at global
route read -18.7 ps at FF on scan paths between gated branches, so the level
starts detailed routing from -20 ps of hold (``hold_gate``). The repair
after routing added or moved 396 cells and routed 680 nets again.

``signoff run signoff/mandolin_engine.toml`` gave::

  SIGNOFF OPEN mandolin_engine (not signed off): 28 passed; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - engine 5
     - engine 6
   * - setup at SS
     - +13.6 ps
     - +27.4 ps
   * - hold
     - -3.6 ps at FF
     - +0.6 ps at FF
   * - clock pin slew at TT
     - 61.3 ps on 1 pin
     - 66.1 ps on 8 pins (a leaf of ``g_lerp[4]``)
   * - port skew at SS
     - 40.7 ps
     - 37.5 ps
   * - IR drop
     - 0.57%
     - 0.56%
   * - own clock skew at SS
     - 142.2 ps
     - 144.4 ps (101.0 ps over the registers)

The hold path and its pending row are gone. The clock pin slew and the skew
come from the tree builder, which balances the ungated registers against the
gated branches with a chain of delay buffers and left one leaf with 66 ps of
slew. The top 7 was built on engine 6, so the engine's tree stays as it is in
this pass.

Engine 8: clock leaves moved to a sibling
=========================================

The 8 pins over the clock slew limit in engine 6 hung on
``clkbuf_leaf_9`` of the gated ``stage1_clk`` branch, which the tree builder
shares among the interpolators. Read from engine 6's ``final.odb``: the leaf
buffer stands at x 161 um among 10 registers of ``g_lerp[7]``, and drives 8
registers of ``g_lerp[4]`` at x 113 to 120 um, 41 to 48 um away. Its sibling
``clkbuf_leaf_8``, on the same parent net, stands 1.4 to 5.6 um from them.

The repair stage on extracted parasitics (``flow/route_eco.tcl``) now moves
every register more than 20 um from its leaf buffer to the nearest sibling
leaf on the same parent net, where that is under half the distance
(``flow/clock_leaves.tcl``). The register keeps its clock and its gate, and
the two leaf nets are routed again with the repair's nets. A dry run of the
rule on the final databases moved 15 registers in engine 6, none in lane 8
and 6 in top 7.

Engine 8 is engine 6's detailed route (``5_route.odb``, make's stages up to
the route pinned with ``-o``) through the new repair stage, with the flow of
this section's commit. The stage moved the 15 registers, added or moved 377
cells and routed 1,567 nets again, and the router ended with 0 markers.

.. list-table::
   :header-rows: 1

   * - figure
     - engine 6
     - engine 8
   * - setup at SS
     - +27.4 ps
     - +28.1 ps
   * - hold at FF
     - +0.6 ps
     - +0.3 ps
   * - clock pin slew at TT
     - 66.1 ps on 8 pins
     - 52.1 ps
   * - port skew at SS
     - 37.5 ps
     - 37.9 ps
   * - IR drop
     - 0.56%
     - 0.56%
   * - DRC markers judged
     - 0
     - 0
   * - own clock skew at SS
     - 144.4 ps (101.0 ps over the registers)
     - 144.5 ps (98.2 ps over the registers)

The first full ``signoff run --record`` of engine 8 failed only because
nothing failed any more under the pending row for the clock pin slew. The
row was removed and the run repeated (next section).

The own clock skew is set by the macros, clocked 340 to 386 ps at SS through
a buffer below an ungated leaf, against registers at 241 to 339 ps. Hanging
the macros one level higher would take about one buffer off their arrival,
but the registers alone spread 98 ps, so the skew would still miss 60 ps.
It needs a tree balanced across the gated branches. The attempt at that
(commit 79acc7b, ``runs/engine_clock_tree.rst``) read 29.9 ps at global
route but cost lane 9 57 ps of setup in repair and stopped engine 7's reroute
on DRT-1231. The row stays in ``signoff/pending``.

Engine 8: signed off
====================

With the slew row removed, ``signoff run --record signoff/mandolin_engine.toml``
on engine 8 gave::

  SIGNOFF PASS mandolin_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +28.1 ps at SS, hold +0.3 ps at FF, clock pin slew 52.1 ps, IR drop
0.56% and 0 DRC markers, as in the table above. The own clock-tree check
(``make clock-tree-engine``) still fails on skew, 144.5 ps at SS and 114.4 ps
at TT, and passes the view's insertion against the layout.
