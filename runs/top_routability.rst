================
Top routability
================

Before building the top's clock tree, we routed the placed top of run top 3
(commit d57eb46, placed on the partitions' placed views) globally on its own,
to judge the spine. The run used the flow's routing layers (M2 to M7 for
signals) and one thread.

Global route
============

.. list-table::
   :header-rows: 1

   * - run
     - layer adjustment
     - iterations
     - overflow (gcell edges)
   * - top 4a
     - 0.25 on M2 to M7, as the partitions use
     - 2
     - 63,710 (M2 28,369, M4 28,140, M6 3,822)
   * - top 4b
     - none
     - 10
     - 15,035 (M2 8,544, M4 4,895, M6 878)
   * - top 4c
     - 0.2 on M2, 0.05 above
     - 10
     - 37,738

A run with the flow's 50 congestion iterations was stopped after 24 of them,
at about a minute each, with the overflow still standing. In top 4b the
overflow lies in the spine (3,414 gcell edges, mostly between x = 125 and
225 um) and on routes that the router could only take across the lanes and
the engine, where the top has no horizontal track (8,789 more):

::

  violation type: Horizontal congestion
    srcs: net:net4721 net:cw_data[52] net:net4720 net:sp_data[284] ...
    comment: capacity:23 usage:24 overflow:1
    bbox = (96.3300, 114.5700) - (96.9000, 115.1400) on Layer -

Cause
=====

Every wire between the lanes' row and the rest of the top runs along the
spine, because the lanes fill the upper-left quarter up to the die's edge,
the engine fills the lower-left quarter down to it, and M7, the only top
layer over a partition, is vertical. Counting the nets whose pins lie on both
sides of a vertical cut through the placed top gives the demand:

.. list-table::
   :header-rows: 1

   * - cut at x (um)
     - nets across it
   * - 60
     - 390
   * - 100
     - 620
   * - 150
     - 734
   * - 200
     - 734
   * - 240
     - 433

The 11.9 um spine holds about 736 horizontal tracks on M2, M4 and M6 before
the supply rails and straps take theirs, so about 650 remain. The dispatch
bus ``sp_data`` alone is 300 of the wires at x = 150 um, with its repair
buffers, and the broadcast ``cw_data`` about 90.

Fix
===

The plan names the remedy for this case, and we applied it: the dispatcher
sends each superpixel over a 60-bit bus in five beats, and each lane shifts
the beats into its input slot. The change frees 240 wires at every cut along
the lanes, so the spine's demand falls to about 500 wires. The
beats take 5 of the 17.6 core cycles that a 5x5 superpixel may take at 1,600
Mpixel/s. The specification (Dispatch) and the interface (Handshakes) state
the new transfer, and the design review table has its row.

Before the new netlist existed, the change was checked on the old
placement with ``sp_data[299:60]`` and their repair buffers cut (409 nets):

.. list-table::
   :header-rows: 1

   * - placement
     - nets across x = 150 / 200 um
     - overflow, 25% reserve
     - overflow, 10% reserve
   * - before
     - 735 / 733
     - 63,710 after 2 iterations
     - 36,731 after 10
   * - after
     - 495 / 520
     - 0 after 28 iterations
     - 0 after 33 iterations

Both reserves route, but with 25% the detours made the wire 25% longer
(412,000 against 328,000 um), so the top keeps a 10% reserve and the
partitions 25%. Overflow before the change was read from the router's report
after 2 or 10 iterations, not after a converged route.
