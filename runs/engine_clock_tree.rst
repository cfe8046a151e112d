=================
Engine clock tree
=================

The engine's clock tree feeds 3,090 registers and the 12 banks from
``core_clk``. Eighteen clock gates take 2,816 of the registers: five stage
gates with 328 to 576 registers each, spread over all eight interpolators,
the load gate, four gearbox gates and eight settings gates. Engine 5 read
142.2 ps of skew at SS in the project's own clock-tree check, against its
budget of 60 ps, and one clock pin at 61.3 ps of slew at TT:

.. code-block:: text

   core_clk signoff ss     all          3102    251.4    298.7    393.6    142.2  g_class[1].g_bank[0].u_bank.u_macro/clk
   core_clk signoff ss     registers    3090    251.4    298.4    339.2     87.7  g_lerp[2].u_lerp.upper$_SDFFE_PN0P_/CLK
   core_clk signoff ss     macros         12    355.6    373.9    393.6     38.1  g_class[1].g_bank[0].u_bank.u_macro/clk

Every figure below comes from the clock tree stage (``flow/cts.tcl``) and,
where noted, the global route stage (``flow/route_global.tcl``), run on
copies of the placed databases with ``openroad -threads 4``. Skew is the own
check (``scripts/clock_tree.tcl``) on the stage's netlist, with parasitics
estimated from placement or from the global route. Slew was read at every
register and bank clock pin in a session at TT on the same parasitics.

The tree of engine 5
====================

Run again on engine 5's placed database, the stage gave engine 5's timing
(setup +3.5 ps, hold +6.6 ps at SS) and 154.1 ps of skew on the placement
estimate. The builder puts the clock gates on its macro tree, hangs the
ungated registers below it, and balances each gate's branch against them
with delay buffers:

.. code-block:: text

   [INFO CTS-0011]  Clock net "core_clk" for macros has 18 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 274 sinks.
   [INFO CTS-0033] Balancing latency for clock core_clk
   [INFO CTS-0036]  inserted 29 delay buffers

Eight of them form a chain from the port to the root of the ungated tree,
whose output arrival grows from 77 to 222 ps at SS. The branches' means
come out within 26 ps of each other, but the leaves inside each large branch
spread by 45 to 65 ps, and the banks hang one buffer below the ungated
leaves, 40 to 90 ps after the registers:

.. list-table:: Arrival at SS by branch, engine 5, placement estimate (ps)
   :header-rows: 1

   * - branch
     - registers
     - earliest
     - mean
     - latest
   * - ungated
     - 274
     - 309.1
     - 345.0
     - 372.1
   * - stage gates 0 to 4
     - 328 to 576
     - 282.6
     - 318.8 to 336.9
     - 363.3
   * - load gate
     - 192
     - 328.3
     - 338.6
     - 352.9
   * - gearbox and settings gates
     - 18 to 120
     - 326.6
     - 329.1 to 341.4
     - 342.4
   * - banks
     - 12
     - 385.6
     - 404.1
     - 436.7

The chain only matches the means, so it is not the cause in itself. The
skew is the spread of the leaves inside the branches (two and three buffers
below a gate, at the end of branch nets over 100 um long) and the banks'
place below the leaves. The worst slew pin (``g_stage_gate[3].u_gate.enable``)
sat on the ungated leaf that also drove three banks' buffers over long
wires.

Tries
=====

The builder's options were tried first on engine 5's placement, without the
stage's timing repair, against 157.7 ps for the flow on the same terms. None
of them narrows the leaves of a branch:

.. list-table:: Builder options, no repair (ps at SS)
   :header-rows: 1

   * - option
     - skew
     - registers
   * - none
     - 157.7
     - 92.0
   * - without ``-balance_levels``, with ``-delay_buffer_derate 0``,
       ``-sink_clustering_levels 2`` or ``-distance_between_buffers 40``
     - 157.7
     - 92.0
   * - ``-num_static_layers 2``
     - 140.8
     - 75.2
   * - ``-no_obstruction_aware``
     - 135.4 (one pin at 60.6 ps of slew)
     - 72.2
   * - leaf clusters of 10 within 15 um
     - 178.2 (two pins over 60 ps)
     - 120.0
   * - ``-no_insertion_delay``
     - 208.2
     - 208.2

The tries that followed change the tree itself. Each pads early leaves with
buffers after the tree (the leaf balance below), read on placement
parasitics:

- With the banks tapped by arrival after the balance (``flow/clock_taps.tcl``),
  the registers came within 41.7 ps, but the banks' taps moved between nodes
  in every round and ended from 265 to 395 ps.
- With each bank on a buffer of its own at the pin, fed from the root before
  the tree, the builder balances each bank like a clock gate with one sink.
  Alone this put the banks at 351 to 391 ps, and with the balance the skew
  fell to 40.5 ps. Legalization moved some of the new buffers by up to 20 um
  after the last reading, so the balance now legalizes in each round.
- Moving the late banks one level up gave 25.8 ps and 1,666 hold buffers.
  On the lane the same step moved 54 leaves, and ``repair_design`` then
  stopped with a segmentation fault in ``RepairDesign::repairDriver``
  whenever the tree buffers that the moves had emptied were removed
  (``odb::dbInst_destroy`` or ``delete_instance``). The script removes
  nothing from the builder's tree.
- Without that step two banks stayed 18 ps after the latest register
  (43.2 ps). Built as BUFx4 and sized up to BUFx12f after the tree, every
  bank comes out early and the balance delays it (26.1 ps and 1,420 hold
  buffers, against 154.1 ps and 4,865 for the flow as it stood).

That version gave 26.4 ps at the tree stage on the engine's current
placement, but 64.5 ps at SS after the global route stage. The engine's
routed database of the same placement (built by make with the flow before
this change, 144.4 ps at SS in the own check) shows why. Against its
extraction, leaf by leaf and after one common offset:

.. list-table:: Leaf arrival at SS against the routed extraction, same tree (ps)
   :header-rows: 1

   * - estimate
     - skew
     - standard deviation of the difference
     - worst leaf
   * - placement
     - 143.2
     - 8.2
     - +35.2
   * - global route
     - 143.3
     - 4.0
     - +7.0 and -10.4

The placement estimate misses the stage gates' long branch nets, so the
balance now reads its arrivals on a global route of its own. That left
three kinds of miss after the global route stage, each met in turn:

- A stage gate's leaf whose 18 registers spread over 44 um of full rows,
  with its buffer 13 um from their centre, was the latest leaf, never
  padded, and read 117 ps of clock slew at TT. Moving such buffers to the
  centre did not hold, since legalization put them back where they stood.
  A leaf wider than 25 um is now balanced as two halves, and a group whose
  driver stands over 10 um from its centre gets at least one buffer.
- The same branch nets of over 100 um, rerouted after the stage's hold
  repair, moved single leaves by 30 to 40 ps, and two runs of the global
  route stage on one tree read 50.9 and 58.3 ps. Clock wires now get a
  buffer every 60 um (``repair_clock_nets -max_wire_length 60``, 27 buffers
  on 16 nets) before the balance.
- Holding the tree's cells in place (FIRM) against the later legalization
  did not help (68.1 ps), and is not in the script.

Change
======

The change is in ``flow/cts.tcl``:

- Each macro clock pin of a partition gets a buffer at the pin, fed from
  the root, before the tree. It is a BUFx4 while the builder runs and a
  BUFx12f after it. The buffers below the nearest ungated leaf are gone.
- After the tree, clock wires get a buffer every 60 um, and the leaf
  balance follows on a global route with the partitions' layer adjustment
  (0.25). Each group of sinks (a leaf, or half of a wide one) that is more
  than half a buffer earlier than the target gets a chain of BUFx12f at its
  centre. The target is half a buffer below the latest register group
  without a chain. The first round assumes 18 ps a buffer, the next two use
  the step that it measured, and each round legalizes and routes the
  changed nets again before it reads.
- ``-balance_levels`` is dropped. The builder reports it obsolete
  (CTS-0132), and the tree was the same without it.
- A level with taps by arrival (the top) keeps its flow. In a trial on top
  6's placement the balance (on placement parasitics) took the top's
  registers from 97.6 to 74.2 ps and the partitions from 29.3 to 12.5 ps,
  but the taps by arrival after it then clocked a line buffer at 333.8 ps
  against a register mean of 444.8 ps, and the skew rose to 165.8 ps.

The stage now prints, on the engine's current placement:

.. code-block:: text

   macro clock pins: 12, 12 of them on a branch of their own
   [INFO RSZ-0048] Inserted 27 buffers in 16 nets.
   clock leaves: 225 in 261 groups, arrival 304.0 to 420.6 ps at SS
   round 1: target 411.6 ps, 627 buffers on 255 groups, arrival 395.3 to 435.4 ps at SS
   round 2: target 411.7 ps, 645 buffers on 256 groups, arrival 403.1 to 433.2 ps at SS
   round 3: target 411.7 ps, 637 buffers on 255 groups, arrival 402.1 to 433.2 ps at SS

Results
=======

The flow of commit 1809c32, with and without the change, on the current
placed databases of the engine (``ld_*`` on the right edge) and of lane 8.
Skew and slew are read after the global route stage, one run each. The
lane's figures and the engine's global route stage come from a script that
differed from the final one only in the order of its lines. On the engine
it built the same tree and buffers as the final script, and its setup after
the tree stage read +1.1 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - engine before
     - engine after
     - lane before
     - lane after
   * - skew SS / TT / FF (ps)
     - 143.3 / 111.4 / 92.4
     - 29.9 / 27.1 / 26.4
     - 45.9 / 35.3 / 32.5
     - 30.0 / 23.9 / 20.7
   * - registers at SS (ps)
     - 285.0 to 386.6
     - 369.9 to 399.8
     - 211.3 to 236.9
     - 227.7 to 257.7
   * - macros at SS (ps)
     - 381.5 to 428.3
     - 378.1 to 393.7
     - 253.2 to 257.2
     - 234.9 to 235.7
   * - worst clock pin slew at TT (ps)
     - 61.6 (eight pins over 60)
     - 22.0
     - 23.5
     - 22.8
   * - setup SS / hold SS / hold FF after the tree stage (ps)
     - +6.0 / +10.7 / +2.8
     - +0.8 / +11.3 / +1.7
     - +24.4 / +20.9 / +8.9
     - +36.3 / +20.2 / +9.1
   * - the same after the global route stage (ps)
     - +5.0 / +4.6 / -18.7
     - -12.2 / +12.2 / +0.3
     - +5.5 / +21.2 / +1.8
     - +27.1 / +19.7 / +0.9
   * - hold buffers at the tree stage
     - 3,119
     - 2,682
     - 2,000
     - 1,889
   * - delay / wire / balance buffers
     - 25 / 0 / 0
     - 38 / 27 / 637
     - 6 / 0 / 0
     - 8 / 0 / 54
   * - design area after the global route stage (um2)
     - 12,632
     - 12,760
     - 3,156
     - 3,163

The engine's setup after the global route stage misses on three paths from
``g_lerp[1].u_lerp.final_carry_q[7]`` into ``u_gearbox.buffer`` (-12.2 ps,
-34.0 ps in all), where the old tree clocked the gearbox after the
interpolators' last stage. The route stage's setup gate (-25 ps) lets it
through to the repair on extracted parasitics.

The engine's mean latency at SS rises from 344 to 380 ps and its shortest
clock path from 285 to 370 ps, so its timing views will state a later and
narrower clock tree. The top taps the engine's clock pin at its registers'
mean less the view's insertion, and will choose an earlier node for it. The
lane's mean rises from 225 to 240 ps. The engine also has about 660 more
clock buffers that switch every cycle, whose power was not measured.

Not run
=======

- Detailed routing, extraction, the repair on extracted parasitics and
  ``signoff run`` were not run on the changed tree, so the figures above
  are estimates. The global route stage was run once on the final script,
  and two runs of it on one earlier tree differed by 7 ps of skew.
- Port skew at the registers on port paths (the sign-off clocks check) and
  clock power were not measured.
- The top's tree stage on top 6's placement gave the same figures with the
  change as without it (97.6 ps at SS on the placement estimate, setup
  +4.7 ps, 5,175 hold buffers). Its later stages were not run.

Lane 9 and engine 7
===================

Both partitions were built by make with the tree of commit 79acc7b, in a
second work tree of that commit, from the placements of lane 8 and engine 6.

- Lane 9 reached its views. After global route it read setup +27.1 ps and
  hold +0.9 ps at FF, and after detailed routing +33.4 ps and +1.4 ps. The
  repair on extracted parasitics then added or moved 570 cells and routed 862
  nets again, after which setup read -24.2 ps at SS (hold +7.4 ps at FF).
  Lane 8 had gone from +4.4 to +13.8 ps through the same stage. The cause was
  not traced in this pass.
- Engine 7 stopped in the same stage. The router, given the 602 nets of
  the 333 changed cells, reported ``[ERROR DRT-1231] Pin
  g_lerp\[4\].u_lerp.delta_xy\[3\]$_DFF_P_/SE does not have access point`` on
  a pin that no change touched. Engine 6 had routed the same stage clean.

Neither level was signed off with the new tree, and the top was not built
on them. The committed flow therefore builds partitions whose figures are
not yet measured in full.
