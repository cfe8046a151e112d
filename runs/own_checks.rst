==========
Own checks
==========

Sign-off does not trace scan chains, does not look for unknown outputs after
reset, and does not judge several of the specification's targets (the SLVT
share, the starting utilization and the channels, clock skew and insertion
delay per level, the IR drop split between levels), so we run short checks of
our own. All are make targets in ``checks.mk``, and ``make own-checks`` runs
them all. Each one fails, with exit code 2, when a tool, a file, a
database or a summary line is missing, or a tool times out
(``CHECK_TIMEOUT``, 300 s).

Scan shift
==========

``make scan-shift-lane`` (also ``-engine`` and ``-top``) writes the netlist
of the level's database with OpenROAD and traces every chain from
``scan_in[i]`` through SI and QN, and through buffers and inverters, to
``scan_out[i]``. The trace fails when a chain forks, loops, ends anywhere else,
holds more than 1,000 flops or has no clock in the level's flow settings, and
when a scan flop sits on no chain or on two. Icarus then shifts a random
pattern of the chain's length plus 32 bits into every chain at 100 MHz, with
``scan_en`` and ``test_mode`` at 1. Each clock shifts its own chains while the
other one stands still, so a chain that crosses domains fails. The pattern
must come back at ``scan_out[i]`` exactly the traced number of cycles later.
An SDFH cell has only QN, so every stage inverts, and the expected polarity is
the parity of the QN pins and inverters on the traced path.

The database is the placed one (``SCAN_STAGE=3_place_detail``), because the
flow stitches chains after global placement. ``SCAN_STAGE=6_final`` will take
the routed database once it exists, and ``SCAN_DB_mandolin_lane`` (and so on)
overrides one level. The top reads its partitions' own netlists from their
databases.

Cell models are read from the kit's Liberty by Yosys, the clock gate comes from
``tb/models`` and the macros from ``models``. The kit's Verilog models gave the
same result but took 43 s of simulation for the lane and about 2 min for the
engine, and by the same measure the top would take about 10 min. We therefore
simulate only the shift cone: every pin of the scan flops and clock gates except D and ENA, with all
the logic that drives them. D and ENA are driven with X. A flop whose SE does
not reach 1 then loads X and fails, so cutting them hides no fault of the
shift path. On the lane, the whole netlist (``--full``) gave the same result in 27 s.

.. list-table::
   :header-rows: 1

   * - level
     - database
     - chains
     - flops per chain
     - simulation
     - result
   * - lane
     - ``3_place_detail.odb``
     - 4 on ``core_clk``
     - 602, 602, 602, 601
     - 6 s (2,535 of 16,981 cells)
     - pass
   * - engine
     - ``3_place_detail.odb``
     - 4 on ``core_clk``
     - 773, 773, 773, 771
     - 11 s (3,240 of 29,886 cells)
     - pass
   * - top
     - ``3_place_detail.odb``
     - none
     - none
     - not run
     - fail, no database
   * - top
     - ``2_floorplan.odb``
     - 25 ports
     - 0 to 19 as the partitions, 20 to 24 empty
     - 64 s
     - fail, own chains not stitched

The top has no placed database yet, because its global placement stops at
chain 25, for which its netlist has no port. We ran its floorplan database instead to exercise the
partitions' path. Chains 0 to 19 pass through the lanes and the engine with the
lengths above. The top's own 5,059 scan flops are on no chain before placement,
and that synthesis still had 25 scan ports, so chain 25 of the flow settings
has no port::

  FAIL the flow settings name chains [25], which have no port
  FAIL chain 20: ends at net 'scan_in[20]' after 0 flops
  FAIL 5059 scan flops on no chain, first ['beat_data[0]$_DFF_P_', ...]

Bad inputs
----------

``make scan-shift-faults`` edits copies of the lane netlist and expects exit
code 1. The simulation takes its lengths and polarities from the good
netlist's trace, so it judges the copy on its own.

.. list-table::
   :header-rows: 1

   * - copy
     - trace
     - simulation
   * - SI of ``u_matrix_low.wdata[43]`` (chain 0, flop 301) open
     - chain 0 ends after 301 flops, 301 flops on no chain
     - 634 of 634 bits wrong
   * - SI of ``slot_pixels[73]`` and ``working[208]`` (flops 200 and 401) swapped
     - 201 flops on no chain
     - 314 of 634 bits wrong, from bit 3

Four-state run
==============

``make four-state`` runs each level in Icarus (``iverilog -g2012``) with the
macro models of ``models`` and the clock gate of ``tb/models``. A lane or the
engine gets 4 cycles of ``core_rst_n``, and the top 20 ns of both resets.
Valid, load and enable inputs stay 0, ready inputs stay 1, and ``scan_en`` and
``test_mode`` stay 0. From the release on, every ``core_clk`` cycle must show
the control outputs at 0 or 1. These are ``sp_taken``, ``cw_swap``,
``band_valid`` and ``band_last`` for the lane, ``ld_idle``, ``cw_en``,
``cw_done`` and ``cw_first`` for the engine, and ``s_axis_tready``,
``m_axis_tvalid``, ``m_axis_tlast`` and ``m_axis_tuser`` for the top.

Icarus 13 first could not elaborate the top's RTL, because the dispatcher's
segment table was four unpacked localparam arrays ("sorry: unpacked array
parameters are not supported yet"). The check then fell back to the top's
synthesized netlist. The tables are now packed vectors, and every level runs
as RTL. Any compile error fails the check.

.. list-table::
   :header-rows: 1

   * - level
     - view
     - cycles checked
     - unknown
     - bad input (reset line removed)
     - cycles unknown
   * - lane
     - RTL
     - 200
     - 0
     - ``slot_full`` in ``mandolin_lane.sv``
     - 199 (``sp_taken``)
   * - engine
     - RTL
     - 200
     - 0
     - ``frame_open`` in ``engine_control.sv``
     - 199 (``ld_idle``)
   * - top
     - RTL
     - 1,125 (1 us)
     - 0
     - ``m_axis_tvalid`` in ``output_merge.sv``
     - 1,125 (``m_axis_tvalid``)

``make four-state-faults`` builds each copy and expects exit code 1. A whole
run takes about 25 s, and the bad inputs about 25 s more.

Targets that sign-off does not measure
======================================

Five more checks hold the levels to targets of the specification that the
``signoff`` command does not judge. Each one prints a table and one PASS or
FAIL line. Exit code 1 is a miss and 2 means that the check could not run.
``checks.mk`` accepts 0 and 1 only together with their line, so a crash, a
time-out or a missing report always ends in 2. Each has a ``-faults`` target
that runs it on a corrupted copy of one input and expects exit code 1.

The layout checks read ``build/<level>/final.odb`` (``LAYOUT_STAGE=final``),
and ``LAYOUT_DB_mandolin_top`` (and so on) overrides one level. The runs below
were made on the routed lane and engine and on the placed top.

SLVT share
----------

``make slvt-share-lane`` (also ``-engine`` and ``-top``) counts the instances
of ``*_ASAP7_75t_SL`` masters over all standard cells of the level's database,
tie cells included. At most 32% may be SLVT. Fillers and taps are counted
apart and left out, because they hold no logic. Fillers take the threshold
voltage of their neighbours so that the implant stays continuous, and the taps
are LVT only. The top counts its own cells, and also each placed partition
copy with that partition's own database. The total must meet the same share.

.. list-table::
   :header-rows: 1

   * - level
     - database
     - cells
     - SLVT
     - fillers, taps
     - result
   * - lane
     - ``final.odb``
     - 18,750
     - 2 (0.0%)
     - 96,231, 1,284
     - pass
   * - engine
     - ``final.odb``
     - 31,881
     - 2 (0.0%)
     - 322,079, 2,924
     - pass
   * - top
     - ``3_place_detail.odb``
     - 18,572
     - 0 (0.0%)
     - 0, 6,087
     - pass
   * - top with 4 lanes and the engine
     - the three above
     - 125,453
     - 10 (0.0%)
     -
     - pass

``make slvt-share-faults`` swaps two of every five logic cells of a copy of the
lane database to their SLVT twin. The check then reads 7,415 of 18,750 cells
(39.5%) and fails. The top's target fails today with exit code 2, because
``build/mandolin_top/final.odb`` does not exist yet.

Utilization and channels
------------------------

``make utilization-channels-lane`` reads ``utilization`` from the level's flow
settings and requires it to equal the specification's starting utilization
(46% for the lane, 52% for the engine). The floorplan sizes a partition's core
from that figure, so the check also measures it on ``2_floorplan.odb`` and
fails when the two differ by more than 0.5%. Utilization here is the area of
cells and macros over the core outline, without fillers and taps, which is the
sum that the floorplan divides. The figure of the final database is reported
and not judged. The top has no required figure, so its own is only reported.

At the top, two partitions face each other where their boxes overlap along
one axis and no third partition lies between them. The gap across is a
channel and must be at most 12 um. Sides that the floorplan sets against the
core edge (``CHANNEL_EDGES``: the lanes' top and right sides and the engine's
bottom) are measured to the nearest edge of the core outline. A negative gap
means that the partition reaches past the outline. The left sides face the
merge column and the engine's right side faces the gatherer, where the top
places its own logic, so they are not channels.

.. list-table::
   :header-rows: 1

   * - level
     - setting
     - start
     - final
     - result
   * - lane
     - 46%
     - 46.00% (``2_floorplan.odb``)
     - 51.37% (``final.odb``)
     - pass
   * - engine
     - 52%
     - 51.99% (``2_floorplan.odb``)
     - 54.38% (``final.odb``)
     - pass
   * - top
     - 47%, none required
     - 63.97% (``2_floorplan.odb``)
     - 64.21% (``3_place_detail.odb``)
     - reported

.. list-table::
   :header-rows: 1

   * - channel in ``3_place_detail.odb`` of the top
     - gap (um)
     - result
   * - spine, ``u_engine`` to each of ``u_lane0`` to ``u_lane3``
     - 11.88
     - pass
   * - ``u_lane0`` to ``u_lane1``, and so on to ``u_lane3``
     - 0.00
     - pass
   * - each lane's top to the core edge
     - 0.00
     - pass
   * - ``u_lane3`` right to the core edge at the inner corner
     - -0.04
     - pass
   * - ``u_engine`` bottom to the core edge
     - 0.27
     - pass

Note that ``u_lane3`` ends at x = 248.928 um, 0.04 um past the core outline
of the upper half.

``make utilization-channels-faults`` runs a copy of the lane settings with
``utilization 0.50`` (fails with "utilization set to 50.0%, required 46%") and
a copy of the top database with ``u_engine`` 3 um lower (fails with the spine
at 14.88 um on all four lanes).

Clock skew and insertion delay
------------------------------

``make clock-tree-lane`` (also ``-engine`` and ``-top``) reads the level's
``final.v`` and ``final.spef`` with its functional constraints and propagated
clocks in OpenSTA, one session for each of SS, TT and FF. The sinks are every
register clock pin and macro clock pin. Each sink's latency is midway between
its early and late arrival, as in the port budgets, and the check reports the
minimum, mean and maximum over the sinks of ``core_clk`` (and ``pix_clk`` at
the top). At the top, a partition's clock pin counts as a sink with the tree
that its hand-off view states added to it. A clock net without parasitics
stops the check.

The skew of every clock, the latest sink less the earliest, was held to 60 ps
at every corner and level in the runs below. From release 1.0.1 on, the
limit is the specification's clock skew budget (section
Clocking), derived from the hold margin of the shortest register-to-register
path: 44.4 ps at SS, 25.4 ps at TT and 17.4 ps at FF.

A partition's hand-off view (``build/<level>/handoff/<level>_<corner>.lib``)
states ``min_clock_tree_path`` and ``max_clock_tree_path`` on ``core_clk``.
The top balances its tree against these, so a second session for each corner
measures the earliest and the latest sink and fails when either differs from
the view by more than 10 ps. ``write_timing_model`` writes these paths without
derates and without the clock port's driving cell, so this session drops both.

.. list-table::
   :header-rows: 1

   * - level, corner
     - sinks
     - latency min, mean, max (ps)
     - skew (ps)
     - registers alone (ps)
     - view differs (ps)
     - result
   * - lane SS
     - 2,409
     - 203.0, 214.4, 228.7
     - 25.7
     - 25.7
     - 0.0
     - pass
   * - lane TT
     - 2,409
     - 151.6, 158.4, 168.2
     - 16.6
     - 16.6
     - 0.0
     - pass
   * - lane FF
     - 2,409
     - 122.8, 128.0, 137.5
     - 14.7
     - 14.7
     - 0.0
     - pass
   * - engine SS
     - 3,102
     - 249.5, 287.8, 393.5
     - 144.0
     - 90.4
     - 0.0
     - fail
   * - engine TT
     - 3,102
     - 183.5, 215.6, 306.2
     - 122.8
     - 70.5
     - 0.0
     - fail
   * - engine FF
     - 3,102
     - 147.8, 177.3, 259.1
     - 111.3
     - 60.0
     - 0.0
     - fail

The engine misses the budget at every corner. Its twelve banks are clocked
334 to 394 ps at SS, against a register mean of 288 ps, and its registers
alone already spread over 90.4 ps there (sign-off's ``clock_skew_ns`` reads the
same 90.4 ps, because it leaves the macros out)::

  core_clk signoff ss     all          3102    249.5    287.8    393.5    144.0  g_class[3].g_bank[2].u_bank.u_macro/clk
  core_clk signoff ss     registers    3090    249.5    287.5    339.9     90.4  read_address[28]$_DFFE_PP_/CLK
  core_clk signoff ss     macros         12    334.4    357.4    393.5     59.1  g_class[3].g_bank[2].u_bank.u_macro/clk

The engine has no hand-off views yet. We wrote them with ``flow/views.tcl``
from the same ``final.odb`` and ``final.spef`` into a scratch folder and gave
it as ``VIEW_DIR_mandolin_engine``. A view from the same database and SPEF
agrees to 0.1 ps (lane SS states 169.1 and 207.9 ps), so the comparison
catches a view that belongs to another database or corner. A whole run takes
about 90 s for the lane and 2 min for the engine. The top's target fails
today with exit code 2, because the engine has no hand-off view and the top
no ``final.v``.

``make clock-tree-faults`` runs the lane's SS comparison on a copy of its view
whose ``max_clock_tree_path`` is 20 ps longer (227.9 against 207.9 ps), which
fails.

IR drop split
-------------

The 3% of static drop per rail is shared out as 2.0% for the top, from its
feed points to the partition pins and its own cells, and 1.0% inside each
partition. ``make ir-split-lane`` (also ``-engine`` and ``-top``) reads the
level's full sign-off run (``IR_RUN_mandolin_lane``, by default
``build/signoff_full/mandolin_lane``). It takes the worst pin of
``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` against the supply voltage of
``ir/VDD.log``, and requires it to agree with the drop that ``report.json``
states to 0.01%. The level's own limit is the ``ir_drop_pct`` of its limits
file.

At the top, a partition's footprint comes from its placement in the run's
``layout/final.def`` and the size in its LEF. The top's drop at a partition
is the worst row of the top's voltage file that belongs to that instance (its
supply pins as the top's solver sees them) or lies inside the footprint. The
voltage file holds pins and not grid nodes, so these pins are what the top's
run gives. That drop plus the partition's own worst drop on the same rail must
stay at or under 3% for every copy.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - VDD
     - VSS
     - limit
     - result
   * - lane
     - ``build/backend/so_lane_4``
     - 0.744% (5.21 mV)
     - 0.744% (5.21 mV)
     - 1.0%
     - pass
   * - engine
     - ``build/backend/so_engine_1``
     - 0.648% (4.54 mV)
     - 0.560% (3.92 mV)
     - 1.0%
     - pass
   * - top
     - none
     -
     -
     - 2.0%, 3% in total
     - not run

``make ir-split-faults`` copies the lane's run with one VDD pin at 1.2% of
drop, in the voltages and in ``report.json``, and the check fails at 1.200%.
Without a run folder the check ends with exit code 2.

Clock-path slew limits
----------------------

The constraints set no ``set_max_transition -clock_path``. If one did, the
slew at every pin of the clock tree would have to be measured at each corner
and mode, and ``make signoff`` would have to fail on any pin over the limit. ``make clock-path-slew-lane``
(also ``-engine`` and ``-top``) reads the level's two constraint files and the
project files that they source, and fails when any command carries
``-clock_path``.

.. list-table::
   :header-rows: 1

   * - level
     - commands (func, shift)
     - ``set_max_transition``
     - result
   * - lane
     - 17, 17
     - 0
     - pass
   * - engine
     - 17, 17
     - 0
     - pass
   * - top
     - 69, 67
     - 0
     - pass

``make clock-path-slew-faults`` adds ``set_max_transition 60 -clock_path
[all_clocks]`` to a copy of the lane's functional constraints, which fails.

Weak points
===========

- Icarus treats an X condition of an ``if`` as false, so an RTL run can hide an
  X. The top's netlist is less pessimistic again, which is why its bad input
  showed X for only 7 cycles before the logic resolved it.
- Icarus 13 reports ``$isunknown`` of a concatenation of variables as 1 even
  when every bit is known, so the benches test the XOR reduction instead.
- The four-state run covers idle inputs after reset only. Resets in mid-traffic
  are left to the top testbench.
- The scan check covers shifting, not capture. The top's own chains and the
  pixel chains have not run yet, and the clock trees are not built in any
  database used here.
- The skew budget counts the macros' clock pins, which sign-off's own skew
  figure leaves out. On the engine they add 54 ps at SS.
- A view written from the same database and SPEF always agrees, so the view
  comparison only catches a view of another database, corner or setting.
- The top's SLVT total, clock and IR checks have not run on a routed top. Its
  clock session ran once on a netlist written from the placed database,
  without a tree or parasitics, and found the five partition pins as sinks.
  Its latencies there mean nothing. How the top's voltage file lists a
  partition's pins has not been seen either.
- A side of a partition forms a channel with the core edge only when
  ``CHANNEL_EDGES`` names it.
- The clock-path slew check reads the constraint files as text. A limit that a
  flow script sets, or a file outside the repository, is not seen.

Top 6
=====

The own checks ran on the routed top (``SCAN_STAGE=final``):

.. code-block:: text

   SLVT SHARE PASS mandolin_top: 26 of 28295 cells (0.1%), at most 32%
   UTILIZATION AND CHANNELS PASS mandolin_top: utilization 64.15% at the start and 65.27% final, widest channel 11.88 um, at most 12
   CLOCK TREE FAIL mandolin_top ss signoff: core_clk skew 133.6 ps at ss, over 60
   CLOCK PATH SLEW PASS mandolin_top: 2 constraint files set no clock-path slew limit (0 data limits)
   FAIL chain 20: 1176 flops, over the limit of 1000
   SCAN SHIFT FAIL mandolin_top: 4 faults

The four ``core_clk`` chains of the top's own registers (20 to 23) shift a
pattern through without error, but the top has grown to 4,703 such flops,
so each chain holds 1,175 or 1,176. A fifth chain needs another
``scan_in``/``scan_out`` pair at the top. The clock skew includes the line
buffers, four of which the clock taps left up to 140 ps after the registers.
The IR split needs the sign-off run's report of the top.

Bump feed points
================

Sign-off feeds the top's supplies at the points that
``signoff/mandolin_top.sources.toml`` lists: one bump per rail every 50 um
over the outline, the rails staggered by 25 um, each bump on the nearest M9
strap of its rail with three points 6 um apart (35 VDD and 30 VSS bumps).
``scripts/power_sources.tcl`` generates the file from the top's floorplan
database, and ``make power-sources`` regenerates it and compares it with the
committed copy, so a change of the grid or the outline shows up as a
difference. It passed on the floorplan of top 5. A copy of the file with one
x coordinate moved by 1 um made the comparison fail (``differ: byte 125,
line 5``, exit 1).
