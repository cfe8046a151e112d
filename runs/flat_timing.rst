======================
Flat timing of the top
======================

Sign-off times the top with each partition as a block, by the Liberty views
that the partition's routed database gave (``build/PARTITION/handoff``). Flat
timing checks that split. It links the top's final netlist with the lane's and
the engine's own final netlists, so every register of the chip stands in one
graph, and reads each copy's extracted parasitics beside the top's. The
partitions' views are then used only for the comparison run.

``make flat-timing`` runs it. The main ``Makefile`` includes ``flat.mk``, and
``scripts/flat_timing.py`` runs ``scripts/flat_timing.tcl`` in OpenSTA, one
session for each mode and corner, three at a time.

What it reads
=============

.. list-table::
   :header-rows: 1

   * - input
     - file
   * - top netlist and parasitics
     - ``build/mandolin_top/final.v``, ``final.spef``
   * - partition netlists
     - ``build/mandolin_lane/final.v``, ``build/mandolin_engine/final.v``
   * - partition parasitics
     - each partition's ``final.spef``, read with ``read_spef -path`` for
       ``u_lane0`` to ``u_lane3`` and ``u_engine``
   * - cells
     - the kit's Liberty of one corner from ``build/kit/lib``, and the typical
       views ``fakeram_256x64.lib`` and ``fakeregfile_128x64.lib``
   * - constraints
     - ``constraints/mandolin_top.func.sdc`` and ``.shift.sdc``, and the
       partitions' own SDCs for their macro derates
   * - comparison
     - the same top netlist and SPEF with ``build/PARTITION/handoff/PARTITION_CORNER.lib``

Both modes are timed at SS, TT and FF, each in its own session with one corner
loaded, as sign-off does. Clocks are propagated and the SDC's 5% derates stand.

We kept three things equal to the partitions' own sign-off.

- Macro derate. Each partition's SDC derates its typical-only macros by 10%
  per lib cell. The script reads those figures from
  ``constraints/PARTITION.MODE.sdc`` and sets them on every macro instance of
  every copy (20 instances). It fails if a partition SDC gives a macro no early
  and late figure. The top's own eight SRAMs keep the derate of the top's SDC.
- Port budgets. The top's SDC counts the band stream and scan ports from the
  mean clock arrival at "our registers". Sign-off sees the partitions as
  blocks, so we hide their registers from that mean while the SDC is read.
  Otherwise the partitions' later clock arrival would shift every port budget.
- Physical cells. Fillers and tap cells have no Liberty view. They are linked
  to empty modules without ports, so the link still refuses every black box.

The rule
========

``flat-timing`` fails on any of the following, in any mode or corner:

- Negative setup or hold slack, recovery and removal included.
- A loaded net without parasitics in ``report_parasitic_annotation``. A driver
  whose net reaches no load is allowed, as in sign-off.
- An unlinked instance, a missing partition netlist or any missing file.
- Any warning or error in a session's log, except OpenSTA 1010 (no common
  period of ``core_clk`` and ``pix_clk``, which the SDC relates on purpose).
- A report that can't be parsed, or whose worst path disagrees with
  ``report_worst_slack``.
- A session that crashes or runs over 30 minutes.

The comparison run fails only if it can't run. Its slack is reported, not
judged.

Outputs go to ``build/flat_timing``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``summary.txt``
     - verdict, slack and TNS per mode and corner, run time and memory, the
       five worst paths per path group with their route, the comparison with
       the views, and the reasons for a failure
   * - ``netlists/MODE_CORNER/setup.rpt``, ``hold.rpt``
     - ``report_checks -group_path_count 5 -format full_clock_expanded``
   * - ``netlists/MODE_CORNER/unannotated_loaded.rpt``
     - loaded nets without parasitics
   * - ``views/MODE_CORNER/``
     - the same for the top against the views

A path's route names each domain it passes, for example ``top only``,
``inside u_lane2`` or ``crosses u_lane0 > top``. The boundary table gives the
worst slack through each copy's data pins, in and out, from both runs, so the
difference that the views make at each boundary can be read directly.

Development run
===============

The top has no routed database yet. ``make flat-timing FLAT_DEV=1`` writes
``build/mandolin_top/3_place_detail.odb`` as a netlist with parasitics
estimated from placement (``scripts/flat_top_netlist.tcl``) into
``build/flatdev``, and a run on it always fails. The engine has no routed
views yet either, so its comparison used the placed views
(``build/mandolin_engine/mandolin_engine_CORNER.lib``).

The figures below are from the placed top without a clock tree and are no
sign-off figures. The top's ``core_clk`` is still one unbuffered net there,
with up to 18.65 ns of slew at the registers, and that alone explains the
slack.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ps)
     - hold (ps)
     - views setup (ps)
     - views hold (ps)
     - flat session (s, GB)
   * - func SS
     - -7,703.7
     - -8,233.3
     - -11,881.7
     - -12,273.2
     - 119, 2.43
   * - func TT
     - -6,674.6
     - -7,106.8
     - -10,380.6
     - -10,558.3
     - 112, 2.43
   * - func FF
     - -6,206.3
     - -6,709.8
     - -9,466.9
     - -9,917.0
     - 124, 2.43
   * - shift SS
     - -77.3
     - -5,497.2
     - -2,464.8
     - -8,551.2
     - 100, 2.27
   * - shift TT
     - -72.3
     - -5,073.5
     - -2,028.0
     - -7,674.5
     - 95, 2.27
   * - shift FF
     - -165.1
     - -5,512.1
     - -2,061.0
     - -8,190.3
     - 100, 2.27

The flat session links 125,481 leaf cells. Reading the Liberty and the netlists took
15 s, the parasitics 20 s, and the constraints with the first full timing
about 70 s. A session against
the views took 20 s and 0.57 GB. With three sessions at once, all twelve
took 267 s.

The worst func paths are top only, from the merge's arrival registers to its
beat slots. The worst hold across a boundary runs from ``u_lane0/sp_taken`` to
the gatherer's ``taken`` register (-5,689.0 ps at SS). In shift mode the worst
setup path crosses into ``u_lane0`` from ``scan_in[3]``.

The run found one fault that does not depend on the top. The engine's
``final.spef`` no longer matches its ``final.v``. The SPEF was written before
the port buffers were renamed without brackets, and the database and netlist
after. Every flat session prints 116 OpenSTA warnings
on it::

   Warning 1648: build/mandolin_engine/final.spef line 613312, instance port_buffer_scan_out\[3\]:A not found.
   Warning 1650: build/mandolin_engine/final.spef line 619663, net cw_addr[2]_inner not found.

and 20 loaded nets of ``u_engine`` stay without parasitics, all of them on
the renamed port buffers. Sign-off extracts afresh and doesn't see it, but
``flow/views.tcl`` reads this SPEF for the engine's views. The
engine's SPEF has to be written again from ``final.odb``.

How it was seen to fail
=======================

``make flat-timing-faults`` runs one session (func at SS) on each bad input and
passes only if the run fails for the expected reason. On the development
inputs all five were seen, in 412 s.

.. list-table::
   :header-rows: 1

   * - bad input
     - expected reason
     - seen
   * - the engine's SPEF for every lane copy
     - ``u_lane0 has ... loaded nets without parasitics``
     - 18,539 such nets in each lane copy, 486 at the top
   * - the lane's netlist in place of the engine's
     - ``link of mandolin_top failed``
     - module ``mandolin_engine`` not found for ``u_engine``
   * - no top SPEF
     - ``top has ... loaded nets without parasitics``
     - 19,185 top nets
   * - the func SDC with a period of 588.89 ps
     - ``negative setup slack``
     - -8,003.7 ps, exactly 300 ps below the run on the committed SDC
   * - a path without slack appended to ``setup.rpt``
     - ``unparsed output``
     - ``setup.rpt: 16 paths but 15 slack lines``

Top 6
=====

``make flat-timing`` ran on the final netlists and SPEF of top 6, lane 7 and
engine 5, two sessions at a time, about two minutes each. It fails:

.. code-block:: text

   mode   corner     setup   setup TNS      hold    hold TNS seconds     MB
   func   ss         -29.3       -34.1      -8.2       -66.7     119   3080
   func   tt         139.9         0.0     -23.1      -913.5     117   3086
   func   ff         205.9         0.0     -35.4     -2308.1     118   3105
   shift  ss        3535.9         0.0       9.6         0.0     106   2982
   shift  tt        3633.2         0.0      -7.0        -7.0     113   2998
   shift  ff        3693.8         0.0     -24.1      -178.6     110   2997

   func   ff  hold      -35.4  crosses u_engine > top: u_engine/cw_data[46]$_DFF_P_/QN -> cw_data[46]$_DFF_P_/D
   func   ss     u_engine  output hold       52.4      -8.2   -60.6  u_engine/cw_data[106]$_SDFF_PP0_/QN -> cw_data[106]$_DFF_P_/D

Setup equals the top's own run, since its worst path lies in the top. Hold
does not. Paths from the engine's ``cw_data`` outputs into the top's
registers read 30 to 60 ps worse flat than through the engine's timing view,
and in shift mode the lanes' ``band_data`` outputs into the merge read about
19 ps worse. Each view was written in a session of its own corner. The
difference therefore lies in how the view models the outputs' earliest
clock-to-output, which has not been examined yet.

Open points
===========

- The top's hold against the partitions' outputs needs that margin, or views
  that agree with flat timing.
- On the development inputs every session already fails on slack, so the
  tightened SDC shows that the rule fires but not that it separates a passing
  run from a failing one.
- The top's own macros take their derate from the top's SDC, which is not
  checked again here.
- Pulse width and minimum period are not reported.
