======================
Mandolin-SUE interface
======================

This document gives every port of ``mandolin_top`` and of the two partitions,
and the outcome wherever two requests can meet. Formats and the reasons behind
them are in the specification. All partition ports are sampled or driven by
registers inside the partition, on ``core_clk``. The one exception is the
lane's ``band_ready``, which passes one gate before the ``band_valid`` flop,
because the handshake below allows only one cycle between them. The
synchronous ``core_rst_n`` of a partition comes from a flop of the top's reset
pipeline and is used without a further stage, so that a transfer in the first
cycle after reset is taken.

Top level
=========

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``pix_clk``
     - in
     - 1
     -
     - pixel clock from the receiver, 200 MHz
   * - ``pix_rst_n``
     - in
     - 1
     - async
     - pixel domain reset, active low, at least 20 ns
   * - ``s_axis_tdata``
     - in
     - 96
     - ``pix_clk``
     - eight 12-bit pixels, pixel ``i`` of the beat at ``[12i+11:12i]``, or
       a packet beat
   * - ``s_axis_tuser``
     - in
     - 2
     - ``pix_clk``
     - ``[1]`` packet beat, ``[0]`` start of frame (pixels) or packet header
   * - ``s_axis_tlast``
     - in
     - 1
     - ``pix_clk``
     - last beat of a line or of a packet
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``pix_clk``
     - beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - ``pix_clk``
     - beat accepted when ``tvalid`` and ``tready`` are both 1
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.125 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low, at least 20 ns
   * - ``m_axis_tdata``
     - out
     - 128
     - ``core_clk``
     - eight 16-bit bands, band ``8k+i`` of beat ``k`` at ``[16i+15:16i]``
   * - ``m_axis_tuser``
     - out
     - 3
     - ``core_clk``
     - ``[0]`` first beat of a frame, ``[1]`` last beat of a frame, ``[2]``
       reserved, 0
   * - ``m_axis_tlast``
     - out
     - 1
     - ``core_clk``
     - last beat of a superpixel row
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``core_clk``
     - beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - ``core_clk``
     - beat taken when ``tvalid`` and ``tready`` are both 1
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     -
     - bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - ``TOP_CHAINS``
     - per chain
     - scan chain inputs
   * - ``scan_out``
     - out
     - ``TOP_CHAINS``
     - per chain
     - scan chain outputs

Input beats
-----------

.. list-table::
   :header-rows: 1

   * - ``tuser``
     - meaning
   * - 2'b00
     - pixels of a line
   * - 2'b01
     - pixels, first beat of a frame
   * - 2'b11
     - first beat (header) of a packet
   * - 2'b10
     - further beat of a packet

Lane partition
==============

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - clock, synchronous reset from the top's reset pipeline
   * - ``sp_shift``
     - in
     - 1
     - a slice on ``sp_data`` is shifted into the input slot
   * - ``sp_load``
     - in
     - 1
     - a token is complete in the input slot, with its last slice
   * - ``sp_data``
     - in
     - 60
     - one slice of a superpixel, see below
   * - ``sp_first``
     - in
     - 1
     - first token of a tile for this lane
   * - ``sp_frame``
     - in
     - 1
     - first token of a frame for this lane
   * - ``sp_empty``
     - in
     - 1
     - empty token, no superpixel, swap only
   * - ``sp_taken``
     - out
     - 1
     - the input slot has been emptied, one credit returned
   * - ``cfg_mosaic``
     - in
     - 1
     - 1 for 5x5, 0 for 4x4, sampled with ``sp_load`` and ``sp_frame``
   * - ``cfg_round``
     - in
     - 4
     - rounding position F, sampled with ``sp_load`` and ``sp_frame``
   * - ``cw_en``
     - in
     - 1
     - matrix word write
   * - ``cw_addr``
     - in
     - 7
     - ``[6]`` buffer half, ``[5:0]`` word
   * - ``cw_data``
     - in
     - 120
     - ten coefficients, entry ``10t+m`` at ``[12m+11:12m]``
   * - ``cw_done``
     - in
     - 1
     - the matrix in the half last written is complete
   * - ``cw_first``
     - in
     - 1
     - with ``cw_done``: that matrix is a frame's tile 0
   * - ``cw_swap``
     - out
     - 1
     - the lane has swapped to the half last completed
   * - ``band_data``
     - out
     - 16
     - band value
   * - ``band_valid``
     - out
     - 1
     - a band is transferred
   * - ``band_last``
     - out
     - 1
     - last band of a superpixel
   * - ``band_ready``
     - in
     - 1
     - the merge can take a band in the next cycle
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``LANE_CHAINS``
     - scan chains

Engine partition
================

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - clock, synchronous reset from the top's reset pipeline
   * - ``ld_en``
     - in
     - 1
     - bank word write
   * - ``ld_class``
     - in
     - 2
     - parity class
   * - ``ld_addr``
     - in
     - 8
     - word address in the class, ``slot * 40 + w``
   * - ``ld_data``
     - in
     - 192
     - sixteen coefficients, entry ``16w+i`` at ``[12i+11:12i]``
   * - ``ld_idle``
     - out
     - 1
     - the banks are free for loading
   * - ``cfg_start``
     - in
     - 1
     - a frame starts, its geometry is valid in this cycle
   * - ``cfg_end``
     - in
     - 1
     - every lane has returned the credit of its last token of the frame
   * - ``cfg_mosaic``
     - in
     - 1
     - 1 for 5x5, 0 for 4x4
   * - ``cfg_row_length``
     - in
     - 10
     - S, superpixels per row
   * - ``cfg_rows``
     - in
     - 10
     - superpixel rows per frame
   * - ``cfg_step_x``, ``cfg_step_y``
     - in
     - 16
     - grid steps, u4.12
   * - ``cw_en``, ``cw_addr``, ``cw_data``, ``cw_done``, ``cw_first``
     - out
     - as the lane
     - coefficient broadcast to all four lanes
   * - ``cw_swap``
     - in
     - 4
     - one pulse from each lane
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``ENGINE_CHAINS``
     - scan chains

Handshakes
==========

- ``sp_``: credit based. The top holds one credit per lane, spends it on
  a token and gets it back with ``sp_taken``. The lane never refuses a
  token for which it gave a credit. A superpixel token is five consecutive
  beats with ``sp_shift``. Beat ``k`` carries bits ``[60k+59:60k]`` of the
  300-bit superpixel (pixel ``p`` at ``[12p+11:12p]``, a 4x4 superpixel's
  bits 192 and up zero), and the slot shifts each beat in from the top, so
  beat 0 ends at bits ``[59:0]``. The last beat also carries ``sp_load``,
  ``sp_first``, ``sp_frame``, ``sp_empty``, ``cfg_mosaic`` and ``cfg_round``.
  An empty token is a single beat with ``sp_shift``, ``sp_load`` and
  ``sp_empty``. Beats of one token are never interleaved with those of
  another.
- ``band_``: a band moves in every cycle in which ``band_valid`` is 1. The
  lane drives ``band_valid`` in cycle ``t`` only if ``band_ready`` was 1 in
  cycle ``t-1``, so the merge must take a band in the cycle after each cycle
  in which it raised ``band_ready``.
- ``ld_``: no back-pressure. The decoder writes only while ``ld_idle`` is 1.
- ``cw_``: no back-pressure. The engine writes only the half that no lane
  reads.

Outcomes where requests meet
============================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - configuration packet inside a frame
     - The packet ends the frame as a start of frame would (see cut frame
       below). The configuration applies from the next start of frame.
   * - configuration packet right after a frame
     - It applies to the next frame. The previous frame finishes with its own
       settings, however far behind the lanes are.
   * - two configuration packets before a frame
     - The later one applies. Neither waits.
   * - coefficient packet during or right after a frame
     - It ends an open frame. If its node is below 24 and its header has no
       ``tlast``, it then waits (``s_axis_tready`` falls once the FIFO is
       full) until every superpixel of earlier frames has been dispatched
       and the engine has written its last matrix. Then its words are
       written, and the next frame uses them. A header-only packet does not
       wait.
   * - packet of an unknown type, node 24 or above
     - Dropped whole without waiting, after it has ended an open frame.
   * - more than 80 data beats in a coefficient packet
     - The first 80 are stored, the rest dropped.
   * - extra beats in a configuration packet
     - Dropped.
   * - ``m_axis_tready`` low
     - Beats wait in the merge, then in the lanes' band buffers. The lanes
       stop taking superpixels, the line buffer stops freeing slots and
       finally ``s_axis_tready`` falls. No data is lost.
   * - short line
     - Padded with zero pixels to S superpixels.
   * - long line
     - Pixels beyond ``R * S`` are dropped.
   * - lines beyond the frame's row count, or after a packet or reset ended
       the frame
     - Dropped until the next start of frame.
   * - cut frame, inside a group
     - The group is closed with zero lines and is the frame's last superpixel
       row. Its last beat carries ``m_axis_tuser[1]``.
   * - cut frame, at a group boundary
     - The frame ends after the previous row, which has already left without
       ``m_axis_tuser[1]``. No beat carries that flag for this frame.
   * - frame with no line
     - Produces nothing.
   * - ``pix_rst_n`` in mid-transfer
     - The FIFO is emptied and the beats in it are lost. The decoder drops
       beats until a packet header or a start of frame. The core acts as on a
       cut frame. A coefficient packet cut by the reset leaves its node
       partly written.
   * - ``core_rst_n`` in mid-transfer
     - Every core unit and the partitions return to reset. Beats handed over
       until ``m_axis_tvalid`` falls (specification, Minimum reset length)
       are correct. Then beats in flight and bands not yet sent are lost, and
       the configuration returns to its defaults. The coefficient banks keep
       their contents, but the user must load them again before relying on
       them.
   * - ``cfg_start`` before every lane has swapped to the frame's last
       matrix
     - If at least one lane has swapped, the engine waits for the others and
       then writes tile 0 into the half that is then free. If no lane has
       swapped, it takes the matrix for an unused prefetch and overwrites it.
       The dispatcher sends ``cfg_end`` only after every lane has returned its
       last credit of the frame, so the second case arises only for a real
       prefetch.
   * - ``cw_swap`` from a lane that has swapped to every matrix completed by
       ``cw_done`` in that cycle or earlier
     - The engine ignores it.
   * - transfer in the first cycle after a reset
     - ``s_axis_tready`` is low from the assertion of either reset until both
       domains are out of reset and the FIFO pointers agree. A beat offered
       meanwhile waits and is taken after the reset. ``m_axis_tvalid`` rises
       only with a new beat.
