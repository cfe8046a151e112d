===========================
Lane and engine routing
===========================

Both partitions now go from their placed databases to a routed, filled and
extracted database and a GDS with the flow's own stages (``make lane-final``,
``make engine-final``, then ``lane-views`` and ``engine-views`` for the
hand-off set). Sign-off reads ``build/LEVEL/final.odb``, ``final.gds`` and the
unchanged ``synth.v``.

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - database
   * - clock tree, port buffers, repair at SS and FF
     - ``flow/cts.tcl``
     - ``4_cts.odb``
   * - global route and repair on its parasitics
     - ``flow/route_global.tcl``
     - ``5_global.odb``
   * - detailed route
     - ``flow/route_detail.tcl``
     - ``5_route.odb``
   * - fill, netlist, DEF, extraction, timing at SS and FF
     - ``flow/final.tcl``
     - ``final.odb``
   * - GDS
     - KLayout with the platform's ``asap7.lyt``
     - ``final.gds``

Clock tree
==========

The tree starts at the ``core_clk`` port. The macros' clock pins are taken off
the root before the tree is built and put on the nearest leaf buffer that no
clock gate drives, so the register files are clocked with the registers that
feed them and not on a macro tree of their own. Clock wire is estimated as M5
(19 ohm/um) instead of the platform's average of 51. The tree builder chose
``BUFx16f`` at every level. After the tree the SDC is read again with the tree
built, so the port budgets count from the mean register arrival.

Setup and hold are repaired with both corners loaded, and hold gets 10 ps
beyond the SDC because flat timing at the top reads a few ps less inside a
partition. In the lane that took 2,949 hold buffers (+7.2% area) for 1,284
endpoints, half of them scan inputs.

Lane 4
======

Global routing first passed with no overflow and +8.2 ps at SS. Two
problems followed.

- The incremental router (``global_route -end_incremental``) spent over ten
  minutes in maze routing after repair had changed a few nets. We now route
  the whole design again after repair, which takes 8 s at this size.
- After repair the second route overflowed by 38 gcells, all beside the two
  register files and under them, where the broadcast ports enter::

    Total           768652        186755           24.30%             6 /  3 / 38

  The rows under the macros were full of the port hold buffers from the tree
  stage. Each of the 53 new hold buffers pushed older ones out, up to 31 um
  away (``max displacement 31.1 u``, HPWL +6%).

We tried to free the kit's delay cells (``HB*``) for hold repair. It needed
only 43 cells instead of 2,949, but an ``HB4xp67`` takes 100 to 150 ps at SS
and setup fell to -58.9 ps, so they stay barred. The global-route stage now
repairs only real hold misses, since the margin was given with the tree. The
route then had no overflow, with +11.1 ps at SS and +0.1 ps hold at FF, and
detailed routing ended with no violations after six iterations (23 minutes
on 8 threads).

Sign-off of lane 4 failed five checks::

  fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
  fail port_buffers: 4 ports meet logic with no buffer or pad between: core_rst_n, scan_out[0], scan_out[1], sp_load
  fail setup/func/SS: -0.005323 ns (at least 0), core_rst_n to last_stage[4]$_SDFF_PN0_/D; 7 of 5000 endpoints miss
  fail slew/func/TT: 64.41 ps (at most 60), g_group[4].u_multiply.g_product[0].two[1]$_DFF_P_/CLK; 10 of 2407 pins over
  error run: runs/signoff.csv has no row for mandolin_lane

Routing, DRC (0 markers beyond the 13 rules that stock blocks break), LVS,
IR drop (0.74% against 1.0%), equivalence, gate simulation and mutants
passed.

Fixes for lane 5
================

- Every port whose net reaches more than one cell gets a ``BUFx4`` of its
  own before the tree, and its outer net is marked do-not-touch so that
  repair cannot hang a second load on it. This answers ``port_buffers``,
  and it takes the 42 fF of ``core_rst_n``'s fanout off the port, which
  cost 115 ps at the port in the worst setup path.
- Leaf clusters of the tree are held to a diameter of 20 um instead of 30,
  to shorten the leaf wires that set the slew at the clock pins.
- The global-route stage repeats hold repair and routing up to three times.
  In the engine's first run, hold at FF went from -3.2 to -8.5 ps through
  one round, on the coefficient banks' address pins, whose wires the new
  route had moved.

``test_mode`` is a scan port that the lane does not read, and the record
needs a run with ``--record``. Neither is a layout fault.

Lane 5
======

Lane 5 met setup and hold, the clock pin slew and the port buffers, but its
output port buffers were wired wrongly. ``flow/cts.tcl`` moved an output
port to a new net named after the port and left the inner net with the
port's own name. The written netlist merges a port with the net of its name,
so the buffer's input and output were joined, and sign-off saw nine loops,
fighting drivers and wrong outputs in equivalence and gate simulation::

  fail loop: 9 combinational loops not listed under [[allow]] what = "loop": (_13278_), (_13301_), ...
  fail outputs: 8 of 20 outputs differ from the synthesised netlist: band_valid, band_data[3], ...
  error run: the parasitics do not fit the layout (instance port_buffer_scan_out\[1\]:A not found)

The last line is a second fault, brackets inside the new names, which the
netlist and SPEF round trip lost. Both are fixed in ``flow/cts.tcl`` (the
port keeps the net of its name, and bus bits become plain suffixes). To
judge the rest of lane 5 without another route, a scratch script swapped the
two net names at each output buffer and renamed the buffers in the routed
database, which gives the connectivity that the corrected script writes,
and the GDS was streamed again. Sign-off of that database failed only two
checks::

  fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
  fail slew/func/SS: 48 pins over; worst _16867_/B 0.3701 ns (at most 0.32), _16477_/B 0.37 ns (at most 0.32)

The slow net (``net429``, 82 loads) is a buffer tree that placement repair
built for a select signal of the multipliers. The global-route estimate had
it under the limit, so repair left it. The global-route stage now repairs
slew and load to 80% of their limits.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - lane 4
     - lane 5
   * - setup slack at SS
     - -5.3 ps (7 endpoints, all from ``core_rst_n``)
     - +8.9 ps
   * - hold slack, worst corner
     - +2.4 ps (FF)
     - +4.5 ps (FF)
   * - clock latency, mean at SS
     - 215 ps
     - 215 ps
   * - clock skew
     - 33.7 ps
     - 27.8 ps
   * - port skew
     - 15.1 ps
     - 15.3 ps
   * - clock pin slew at TT (limit 60 ps)
     - 64.4 ps
     - 57.7 ps
   * - ports without a buffer
     - 4
     - 0
   * - worst data slew at SS (limit 320 ps)
     - within limit
     - 370 ps
   * - IR drop (limit 1.0%)
     - 0.74%
     - 0.74%
   * - router and DRC markers
     - 0 and 0
     - 0 and 0
   * - wire length
     - 103,180 um
     - 102,084 um
   * - cell area, no fill or taps
     - 2,602 um2
     - 2,593 um2

Lane 6
======

Lane 6 is a clean rebuild from the tree with the corrected port buffers and
the slew margin at global route (``make lane-final``, 4 threads). Sign-off
gave OPEN, with every check passed but the data slew on ``net429``::

  fail slew/func/SS: 45 pins over; worst _16867_/B 0.3623 ns (at most 0.32), _16477_/B 0.3622 ns (at most 0.32)
  SIGNOFF OPEN mandolin_lane (not signed off): 27 passed; open: electrical

The margin did not reach that net, so its global-route estimate must be far
below the extracted 362 ps. Reading its driver's load after extraction, or
splitting its 82 loads by hand, is the next step. Setup was +5.4 ps at SS,
hold +4.3 ps, clock skew 25.7 ps, port skew 13.2 ps, clock pin slew 57.8 ps
at TT and IR drop 0.74%.

Engine
======

Engine 3 stopped at global route. Routing had no overflow, but one round of
hold repair took hold at FF from -3.2 to -8.5 ps, because the re-route moved
the wires to the banks' address pins, which need about 50 ps of hold. With
repair and routing repeated, the second round ended at +0.1 ps, and
detailed routing started from -0.7 ps setup at SS.

Engine 4 routed with six markers left after 64 iterations (about 85 minutes on
4 threads). All six are M4 spacing where the upper bank of a pair abuts the
lower one::

  fail rules/Metal_Spacing/M4: 6 in .../routing/violations.txt: g_class[1].g_bank[0].u_bank.rdata[0]
    and inst:g_class[0].g_bank[0].u_bank.u_macro at 17.788 43.128 um, ...

The floorplan stacks the banks at a pitch of exactly their height (42 um),
and ``rdata[0]`` lies 0.05 um above a bank's lower edge, so its access is
closer to the bank below than M4 spacing allows. The banks need a gap of
a few rows, which changes the floorplan and was not run. The output port
buffers were repaired in the routed database by the same scratch script as
lane 5. Sign-off of engine 4 failed four checks::

  fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
  fail hold/func/FF: -0.005135 ns (at least 0), g_lerp[5].u_lerp.span_carry_q[12]$_DFF_P_/QN to
    g_lerp[5].u_lerp.weight_x[2]$_DFF_P_/SI; 13 of 7086 endpoints miss
  fail port_skew/func/SS/core_clk: 0.048173 ns (at most 0.044444), g_lerp[0].u_lerp.upper$_SDFFE_PN0P_/CLK
  fail slew/func/TT: 74.953 ps (at most 60), read_address[28]$_DFFE_PP_/CLK; 22 of 3090 pins over

Setup passed (+30.2 ps at SS), as did DRC, LVS, IR drop (0.65%),
equivalence, gate simulation and mutants. The engine's tree is slower and
wider than the lane's (mean latency 288 ps, skew 90 ps), and the slow clock
pins are on leaves that also carry a bank's clock pin. Giving each bank its
own buffer from the leaf's parent is the next change to the tree.

Not checked
===========

- Hold is not repaired after detailed routing, so the engine's last 5 ps of
  hold stand.
- The macros have a typical view only, so every path through them is an
  estimate, as sign-off notes.
- The hand-off views of lane 5 and engine 4 were not written again after the
  scratch repair, and the top still reads the placed partitions' views.
