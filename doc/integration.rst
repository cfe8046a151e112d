=================================
Mandolin-SUE integration notes
=================================

These notes are for the team that places Mandolin-SUE in the camera SoC. The
SoC carries two copies, one per sensor port. Each copy is a hard block with
an L-shaped outline whose notch holds that port's sensor receiver.

Outline and pins
================

- The outline is a 500 x 250 um box less its upper-right 250 x 125 um
  quarter, drawn as the die polygon. The receiver sits in the notch.
- The pixel stream, ``pix_clk`` and ``pix_rst_n`` lie on M5 along the notch's
  lower edge, from x = 252 um at a 0.192 um pitch, in the order ``pix_clk``,
  ``pix_rst_n``, ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tlast``,
  ``s_axis_tuser[1:0]``, ``s_axis_tdata[0]`` to ``s_axis_tdata[95]``.
- ``core_clk``, ``core_rst_n``, the band stream and the scan ports lie on M4
  on the left edge. ``core_clk`` is at the mouth of the horizontal channel
  under the lanes.
- No signal pin lies on the top, right or bottom edges.
- The block routes signals up to M7. M8 and M9 carry its supply mesh, whose
  M9 straps are the supply pins.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - signal
     - requirement
   * - ``core_clk``
     - 1.125 GHz from the SoC's balanced tree, 10 ns in scan shift
   * - ``pix_clk``
     - 200 MHz forwarded by the receiver with the data, asynchronous to
       ``core_clk``, 10 ns in scan shift
   * - ``pix_rst_n``, ``core_rst_n``
     - active low, asynchronous, at least 20 ns each, in any order

A reset of the pixel domain alone empties the input FIFO and acts on the core
like a cut frame, so a receiver reset does not need a core reset. A core
reset returns the configuration to its defaults. The coefficient banks keep
their contents but must be loaded again before use.

Timing budgets at the ports
===========================

- ``s_axis_``: 1.75 ns of the 5 ns ``pix_clk`` period outside the block,
  counted from the ``pix_clk`` pin, in both directions.
- ``m_axis_``: 400 ps of the 888.89 ps ``core_clk`` period outside the block,
  counted from the mean clock arrival at the block's registers, in both
  directions.
- Every port is timed with a ``BUFx4_ASAP7_75t_R`` driver and a 10 fF load.

Programming sequence
====================

After power-up or a core reset:

1. Send a configuration packet (mosaic, rounding position, row length, rows
   per frame, grid steps).
2. Send one coefficient packet for each of the 24 grid nodes that the
   interpolation reads.
3. Send frames. Each frame starts with ``s_axis_tuser`` = 2'b01 on its first
   beat, and each line ends with ``s_axis_tlast``.

A new configuration may follow any frame and applies from the next frame. A
coefficient packet between frames holds the input until the block has
finished with the frames before it, which takes up to one superpixel row's
processing time, so it belongs in vertical blanking.

Known limits
============

- A frame whose mosaic or row length differs from the previous one waits
  until the previous frame's last row has been processed. Without vertical
  blanking ``s_axis_tready`` then falls for up to about 6 us.
- A frame cut at a superpixel-row boundary has no beat flagged with
  ``m_axis_tuser[1]``, because its last beat has already left.
- The SRAM and register file macros have typical timing views only, so every
  timing figure through them is an estimate.
