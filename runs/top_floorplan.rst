=============
Top floorplan
=============

The top is an L: a 500 x 250 um box less its upper-right quarter, where the
sensor receiver sits. We draw the L as the die polygon itself rather than as a
box with a blocked corner, so the notch has no rows, and the abstract that
integration gets has the true outline. OpenROAD builds rows, taps and the
supply grid inside the polygon. Sign-off's placement check reads only the
bounding box, so the notch also carries routing obstructions on every layer,
and the die and core figures that sign-off prints are those of the 500 x 250
um box.

Sizes
=====

The partitions are hardened blocks, and their outlines come from their own
placed databases.

.. list-table::
   :header-rows: 1

   * - block
     - outline (um)
     - area (um2)
     - count
   * - ``mandolin_lane``
     - 52.704 x 123.66
     - 6,517
     - 4
   * - ``mandolin_engine``
     - 212.976 x 111.78
     - 23,806
     - 1
   * - ``fakeram_256x64``
     - 16.72 x 42.0
     - 702
     - 8
   * - top cells (after the scan swap)
     - 15,170 cells
     - 2,789
     -

The blocks and the top's cells add up to 58,283 um2, which is 62% of the
93,750 um2 of the L.

Deriving the height
-------------------

The left half holds, from the bottom, the engine, the 12 um spine and the four
lanes, each inside a 1.08 um core margin. A lane of area A is H/4 wide at most
(less the margins), and the engine leaves at least 15 um at the left edge for
the output merge. With the areas above, the left half fits when

``4 A_lane / (H - 2.16) + A_engine / (H - 17.16) + 12 + 2.16 <= H``

which first holds at H = 236 um. We take H = 250 um (W = 500 um), so about 14
um of height is left for growth of the partitions, since the outline never
grows after RTL freeze. The lane and engine heights were then set from H, and
their widths follow from their utilization (46% and 52%).

.. list-table::
   :header-rows: 1

   * - item
     - y (um)
     - height (um)
   * - core margin
     - 0 to 1.35
     - 1.35
   * - engine
     - 1.35 to 113.13
     - 111.78
   * - spine
     - 113.13 to 125.01
     - 11.88
   * - lanes
     - 125.01 to 248.67
     - 123.66
   * - core margin
     - 248.67 to 250
     - 1.33

Placement of the blocks
=======================

- The four lanes stand side by side in R0 and abut, with their right edge
  on the inner corner (x = 248.93 um), so that the dispatch bus and the
  broadcast reach them over the shortest part of the spine. The lanes take
  210.8 of the 247.8 um across the quarter, and the 37 um left at the left
  edge is free for top cells.
- The engine sits under the spine in R0, right-aligned with the lanes, with
  its pins on its top edge. A column 34.8 um wide is left at the left edge
  for the output merge and the ``m_axis_`` registers, beside the spine's
  mouth.
- The eight line buffers stand in four pairs along the bottom of the
  lower-right quarter, flush with its right core edge. Each pair is MY and
  R0 with a 10.8 um pin channel between the two, and pairs stand 4 um apart
  back to back. The rest of that quarter (about 24,000 um2) holds the
  ingress, the FIFO, the decoder and the gatherer.
- Every block and macro has a 2 um placement keep-out.

Pins
====

- The pixel stream and ``pix_clk``, ``pix_rst_n`` lie on M5 along the
  notch's lower edge (y = 125 um), from x = 252 um at a pitch of 0.192 um,
  in the order ``pix_clk``, ``pix_rst_n``, ``tvalid``, ``tready``,
  ``tlast``, ``tuser[1:0]``, ``tdata[0]`` to ``tdata[95]``. This is the pin
  order for the receiver team.
- ``core_clk`` lies on M4 at the spine's mouth on the left edge
  (y = 119.1 um). The band stream runs down from just below it, and the
  reset, scan controls and scan chains run up from just above it, at the
  same pitch.
- No signal pin lies on any other edge.

Supply grid
===========

The top's cells get the partitions' grid (M1 and M2 rails, M5 and M6 straps
at a 5.4 um pitch). M7 straps of 0.544 um at a 10.8 um pitch run over
everything and meet the partitions' M6 straps. M8 and M9 carry a mesh of 1.6
um straps at a 20 um pitch, and the M9 straps are the supply pins. The vias
from M6 to M7 take a cut pitch of 0.078 um and those from M8 to M9 one of
0.114 um, because pdngen's default pitch breaks the deck's cut spacing
there. pdngen put no shape in the notch, and ``check_power_grid`` finds both
nets in one piece.

Placement and timing
====================

We placed the top from its synthesized netlist with the partitions as blocks
(views from the lanes' and the engine's placed databases, SS corner), 4
threads, ideal clocks and placement parasitics. Global placement took 2 min
18 s, and detailed placement with repair 18 s.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - worst endpoint
   * - global placement
     - -418.8
     - -1,055
     - ``u_gatherer.u_memory.read_bank[6]/SI`` from ``scan_in[20]``
   * - detailed placement, repaired
     - +44.0
     - 0
     - ``sp_data[140]/D`` from ``read_bank[7]``

The global figure came from an unbuffered scan input that crosses the top
from the left edge (84.9 fF, 1,563 ps slew), and from the engine's scan
inputs, whose view asks for 158 ps of setup. A scan port reaches only scan
inputs in functional mode, so its budget outside was cut from 60% to 30% of
the period, and repair buffered the long nets. The worst path left runs from
a line buffer's read bank register through the slice select to the
superpixel register::

  u_gatherer.u_memory.read_bank[7]/QN  145.2  (SDFHx2)
  _16885_/Y (AO22x1)                   301.4
  _16888_/Y (OR3x1)                    490.9
  _16999_/Y (AND2x2)                   764.5
  sp_data[140]/D                       795.2  required 839.2, slack 44.0

The crossings are bounded as the constraints say. The worst is a FIFO word
into ``beat_data[94]`` at 347.6 ps against 888.89 ps. The flow session
frees ``test_mode`` and ``scan_en``, and then reports hold misses of about
-16 ns from them into the pixel domain, because the two clocks have no
common period. Neither path exists in sign-off's modes, where both ports
are constants.

Early sign-off
==============

``signoff run --early`` on the synthesized netlist and then on the globally
placed database passed lock, placement (taps), sdc, constrained and
exceptions in both modes. It gave SIGNOFF PARTIAL with 25,986 timed
endpoints, 20 exceptions and 460 excepted endpoints. These runs used a
configuration that adds to the top's own the two modes, the partitions'
views and port budgets for the scan ports (30% of the period in functional
mode, 60% in shift mode) and for the streams in shift mode.

What is open
============

- The three core scan chains of the top hold 1,116 to 1,117 flops each, over
  the limit of 1,000. The core domain has 3,350 scan flops and needs four
  chains. The two pixel chains hold 855 and 854.
- Static IR drop on the top has not been analysed yet.
- Hold was not repaired and clocks are ideal, so the placed figures above
  leave out the tree.
- The partitions' views come from placed databases that are still changing,
  so these figures must be read again from each new abstract. Timing that
  rests on the line buffers or on the lanes' register files is an estimate,
  because those macros have a typical view only.

Second run
==========

The top was placed again after three changes: the lanes are now instances
``u_lane0`` to ``u_lane3``, the top has four core scan chains (838, 838, 838
and 836 flops) and two pixel chains (855 and 854), and the raw resets, which
carry a ``set_max_delay`` and no input delay, no longer stop the flow's
``check_setup`` test. ``make top-place`` with 4 threads took 5 min 50 s. The
placed check passed all 25 items, and the floorplan check found the pins on
the left edge and the notch only.

::

  worst slack max 17.8
  tns max 0.0
  Design area 58744 um^2 48% utilization.

The worst path is the same as in the first run, now with one buffer more: the
gatherer's one-hot read bank register drives 23 loads through an inverter
before the 8-to-1 select of the line-buffer outputs into ``sp_data[140]``
(821.5 ps against 839.3 ps required). A copy of the read bank register for
each group of select bits would take it off the critical path. The worst hold
figure (-16.3 ns) is the flow session's own, from ``test_mode`` freed into the
pixel domain. Sign-off's modes hold ``test_mode`` constant and have no such
path.

Third run
=========

The third run took the gatherer's cut fix (design review V2) and the merge's
four-beat assemblers (V4), which bring the top to 16,996 cells at synthesis.
``make top-place`` with 4 threads took 5 min 35 s, and the placed check found
no failure.

::

  worst slack max 25.2
  tns max 0.0
  Design area 59296 um^2 48% utilization.

The worst path is still the line buffers' read select into the superpixel
register, now into ``sp_data[200]`` (812.4 ps against 837.6 ps required), with
the one-hot read bank register driving 30 loads through an inverter.
