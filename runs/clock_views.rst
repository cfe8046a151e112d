=====================================
Clock insertion in the hand-off views
=====================================

The top's hand-off views of top 10 gave ``core_clk`` a shortest clock tree
path longer than its longest (314.2 against 139.0 ps at SS), and neither
matched the tree. A scratch session on top 10's ``final.odb`` and
``final.spef`` at SS, loaded as ``flow/views.tcl`` loads it, read the
latency with the partitions' internal latency in::

    report_clock_latency -clock core_clk -include_internal_latency
     314.18         network latency u_gatherer.u_memory.g_bank[6].u_sram.u_macro/clk
             139.01 network latency u_engine/core_clk
       0.00  358.84 internal clock latency
     314.18  497.84 latency

The longest path ends inside the engine, at its pin's 139.0 ps plus the
engine's own 358.8 ps. ``write_timing_model`` took the pin of that path and
wrote its network latency alone. The shortest path ends at an SRAM, which has
no internal latency, so the SS minimum was right. At TT and FF the shortest
path ends in a lane, and the views' minimums (122.3 and 106.7 ps) had lost
the lane's 127.1 and 103.1 ps too.

The views script now writes both clock tree paths of every clock port again
from ``report_clock_latency -include_internal_latency`` where they differ by
more than 0.01 ps, and prints each change. Run on clean build 1's databases
into scratch folders:

.. list-table::
   :header-rows: 1

   * - view
     - ``core_clk``, rise, before
     - after
   * - top 10, SS
     - 314.2 to 139.0 ps
     - 314.2 to 497.8 ps
   * - top 10, TT
     - 122.3 to 114.1 ps
     - 249.4 to 394.4 ps
   * - top 10, FF
     - 106.7 to 100.3 ps
     - 209.7 to 337.0 ps

``pix_clk`` reaches no partition and kept its figures. The views of lane 9
(SS, FF) and engine 9 (SS, FF) came out byte for byte the same as the
build's, so the top's timing, which reads them, does not change. The top's
views are read by no level here. The tables in the integration notes were
written from these views. Clean build 2 writes them with the new script.

Clock pin slew in the repair stage
==================================

The repair stage's report of clock pin slew (``set_max_transition
-clock_path 60`` and ``report_check_types -max_slew``) listed nothing on top
10, where sign-off read 69.0 ps. A scratch session on lane 9's
``5_clock.odb`` with its parasitics at SS, TT and FF set the limit to 15 ps,
below every clock pin of the lane:

.. list-table::
   :header-rows: 1

   * - limit
     - pins listed
   * - ``set_max_transition -clock_path 15``, with and without ``-scenes``
     - none
   * - ``set_max_transition -clock_path -rise -fall 15``
     - none
   * - ``set_max_transition -data_path 15``
     - every data pin over 15 ps, worst 261.3 ps

The installed OpenSTA does not judge a clock-path slew limit. The report is
taken out of the repair stage. The clock pin stage's check
(``flow/clock_pins.tcl``), which reads every clock pin's slew at TT and
fails over 60 ps, is the flow's measure, beside sign-off's own.
