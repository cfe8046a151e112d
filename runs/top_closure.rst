==================
Top 7: closure run
==================

Top 7 is the top rebuilt by make from synthesis on lane 8 and engine 6, with
every fix that the reports of top 6 called for:

- the engine's ``ld_`` pins on the upper half of its right edge, facing the
  decoder, which takes 204 pins out of the spine;
- a fifth ``core_clk`` scan chain and a 27th scan port pair (design review
  F1);
- a buffer on every signal port, and ``test_mode``'s tree built by repair
  with its case freed;
- line buffers hung on tree nodes up to 300 um away through a repeater, at
  the registers' mean arrival;
- the views with an early clock-to-output arc and no output load
  (``runs/flat_hold_views.rst``);
- the grid of ``runs/top_power_grid.rst`` (M8 and M9 at 6.25 um per rail
  about the bumps, dense M7 over the engine and line buffers);
- extraction in a session of its own, so the router's patches stay
  (``runs/top_layout_rules.rst``), and repair on extracted parasitics at SS,
  TT and FF with only the changed cells' nets routed again.

Clock tree
==========

The first tree stopped in hold repair at the default cap of 20% of the
instances::

  [INFO RSZ-0032] Inserted 5297 hold buffers.
  [ERROR RSZ-0060] Max buffer count reached.

Before repair the worst hold paths were the ``s_axis`` inputs into
``fifo_data`` (-122.7 ps at FF, their 0 ns minimum delay against the
``pix_clk`` tree) and paths from gated branches into the register tree
(-75 ps, the ``serial_clk`` branch at 244 ps against register leaves at 342
ps). Scratch trees with a cap of 40%, with and without the builder's level
balance, came out the same: 6,766 hold buffers, hold +7.1 ps at FF and setup
+7.1 ps at SS. The top now sets the cap at 40%. Registers arrive from 417 to
527 ps at SS (mean 464 ps), and the eight line buffers from 419 to 497 ps,
six of them through a repeater. Top 6 had clocked four of them 140 ps late.

Global and detailed route
=========================

.. list-table::
   :header-rows: 1

   * - stage
     - top 6
     - top 7
   * - setup at SS before repair at global route
     - -671.8 ps
     - -22.1 ps
   * - setup / hold after repair at global route
     - -51.0 / -5.5 ps
     - +1.3 / 0.0 ps
   * - global route overflow
     - 0
     - 0
   * - global route time
     - about 35 minutes
     - 2.5 minutes
   * - detailed route, markers after pass 0
     - 10,972
     - 10,844
   * - detailed route, markers at the end
     - 63 (stopped after pass 8)
     - 0
   * - detailed route time
     - 77 minutes at 14 threads
     - 81 minutes at 12 threads
   * - routed setup / hold (own extraction)
     - -29.3 / -5.3 ps
     - +7.1 ps at SS / -20.4 ps at FF

With the load pins off the spine, the engine's input nets no longer detour
there, and the router ended with no marker. Hold after routing read -20.4 ps
at FF on 233 endpoints, which the repair stage took up with 356 hold
buffers (1,152 cells added, moved or resized, 1,716 nets routed again).
