=================================
Flat hold against partition views
=================================

The top times each partition through the Liberty view that ``flow/views.tcl``
writes with ``write_timing_model``, one session a corner. Flat timing of top 6
with lane 7 and engine 5 (see the record on flat timing of the top) read
-35.4 ps of hold at FF on the paths from the engine's ``cw_data`` registers to
the top's ``cw_data`` registers. The same top, timed through the engine's FF
view, read -2.0 ps on them.

We timed the five worst of these paths at FF (func) with
``scripts/flat_timing.tcl``, once flat and once through the views, and wrote
the engine's FF view again in a scratch folder with added reports.

Paths
=====

.. list-table::
   :header-rows: 1

   * - endpoint
     - flat (ps)
     - old view (ps)
     - new view (ps)
   * - ``cw_data[46]$_DFF_P_/D``
     - -35.35
     - -1.97
     - -34.54
   * - ``cw_data[7]$_DFF_P_/D``
     - -31.92
     - +1.62
     - -31.08
   * - ``cw_data[105]$_DFF_P_/D``
     - -31.81
     - +2.12
     - -30.87
   * - ``cw_data[94]$_DFF_P_/D``
     - -31.07
     - +3.00
     - -30.32
   * - ``cw_data[30]$_DFF_P_/D``
     - -30.95
     - +3.01
     - -30.03

Each path launches from one flop behind the gearbox's output clock gate, passes
one inverter to the engine's port and one hold buffer of the top.

Pieces of ``cw_data[46]``
=========================

Early arrivals at FF from the top's ``core_clk`` port. The capture side is the
same in all three runs, so only the launch side is listed.

.. list-table::
   :header-rows: 1

   * - piece
     - flat (ps)
     - old view (ps)
     - new view (ps)
   * - top tree to ``clock_tap_12419_core_clk/Y``
     - 92.91
     - 95.16
     - 95.16
   * - tap to the engine's output port
     - 193.25
     - 224.69
     - 192.11
   * - top net and ``hold11952`` to the register's D
     - 16.18
     - 15.87
     - 15.87
   * - capture clock, uncertainty, CRPR (-6.58) and hold time
     - 337.68
     - 337.68
     - 337.68
   * - slack
     - -35.35
     - -1.97
     - -34.54

Flat, the engine's share is 154.89 ps from the tap to the flop's clock pin,
30.09 ps clock to ``QN`` and 8.27 ps through the inverter into the top's
2.08 fF net.
Through the view it is 2.28 ps of wire to the pin and one arc of 222.41 ps,
which is the table value at 2.14 fF (234.12 ps) times the top's early derate.

These pieces play no part:

- The FF view is a fast view (0.77 V, 0 C). The arc reads 231.8 ps at
  0.72 fF there and 395.4 ps in the SS view.
- Clock reconvergence pessimism is -6.58 ps in both runs, because the launch
  and capture clocks part in the top's tree at ``wire4329``.
- The top's net loads the engine's driver with 2.08 fF flat and the view with
  2.14 fF.
- The clock tap at the engine's pin is the same in both runs.

Cause
=====

The difference lies in the view's clock-to-output arc, in two parts.

The engine's constraints put 10 fF on every output, and ``views.tcl`` kept
that load. ``write_timing_model`` takes the arrival at the port under that
load and adds the driver's own delay for each load of the table, so the 10 fF
stays in every entry. Without it the FF table of ``cw_data[46]`` starts at
206.77 ps instead of 231.79 ps, and the SS table at 341.50 ps instead of
395.36 ps. This is 21.7 ps of the 33.4 ps at FF, after the top's derate.

``write_timing_model`` writes one arc for each output, from the late path and
without derates, so the top times hold against the latest clock-to-output.
Flat, the early path reads the low end of the kit's pin capacitance ranges
(2.09 against 2.71 fF on ``BUFx16f`` inputs) and early slews. Without derates
the engine's early arrival at ``cw_data[46]`` is 11.6 ps below its late one at
FF, and 21.9 ps below at SS. This is the remaining 11 ps. The model ignores
derates, since its tables did not change when we set all derates to 1.0.

Fix
===

``flow/views.tcl`` now leaves ``set_load`` out of the views' constraints,
together with ``set_driving_cell``. After ``write_timing_model`` it times each
output without derates, takes the late and the early arrival of each edge, and
adds a twin to every clocked output arc that is shorter by their difference.
The twin carries ``sdf_cond : "early"``, because OpenSTA otherwise merges two
arcs between the same pins (in a small test it gave both the first arc's
delays). With the twin, setup takes the late arc and hold the early one.

The input constraints and the clock tree paths of the engine's views are
unchanged by this, compared entry by entry. Writing a view took 33 s for the
engine and 41 s for the top.

Results
=======

All rows are from sessions of ``scripts/flat_timing.tcl`` on the final files
of top 6, lane 7 and engine 5. We ran the new views at FF and SS, and flat at
FF and SS for the engine's outputs and the lane's ``scan_out[3]``. The old
views and the lanes' flat figures at FF come from the flat timing record's
run.

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - flat
     - old views
     - new views
   * - func FF worst hold
     - -35.35
     - -5.31
     - -34.54
   * - func FF hold TNS
     - -2,308.1
     - -67.3
     - -2,241.8
   * - func FF worst setup
     - 205.88
     - 205.88
     - 205.88
   * - FF hold through ``u_lane0`` outputs
     - 1.1
     - 27.9
     - -0.2
   * - FF hold through ``u_lane3`` outputs
     - -24.1
     - 5.4
     - -25.2
   * - SS hold through ``u_engine`` outputs
     - -8.2
     - 52.4
     - -7.8
   * - SS setup through ``u_lane3/scan_out[3]``
     - 167.9
     - 160.2
     - 175.8

Views and flat now agree within 1.3 ps on hold through every partition's
outputs at FF, and within 0.7 ps on the engine's paths that we timed at SS.

Open points
===========

- The views under ``build/`` were not written again. Their content changes,
  so ``make`` runs the top again from its floorplan, and its hold repair then
  sees these paths at about -35 ps.
- The views still time from an ideal clock edge at the partition's pin. At SS
  the lane's arc to ``scan_out[3]`` is 4.9 ps faster than flat and the top's
  next buffer 4.2 ps faster, so setup through the new view is 7.9 ps
  optimistic on that path. The old load hid this. Hold through the new engine
  view is 0.4 to 0.9 ps optimistic, and through the new lane view 0.5 to
  1.3 ps pessimistic.
- In shift mode flat timing leaves the engine's ``cw_data`` registers
  untimed, because their clock gate's test enable is held at 1 and OpenSTA
  passes no edge. The views keep their arcs, so shift comparisons on these
  outputs are not like for like.
- The top's clock tap aims the engine's pin at the register mean less the
  midpoint of the view's clock tree paths, 286.0 ps at SS. The engine's
  registers average 263.8 ps in the project's clock tree check of engine 5,
  because the latest path ends at an SRAM. Their
  clocks therefore run about 22 ps ahead of the top's target, which costs hold
  on these paths in both runs. We did not change ``flow/clock_taps.tcl``.
- Not run: flat timing at TT, the TT views of the lane, ``make flat-timing``,
  and sign-off. The two error branches of the new step in ``views.tcl`` were
  not exercised on a bad input.
