==========================
Mandolin-SUE specification
==========================

Mandolin-SUE removes spectral crosstalk from the pixels of a snapshot-mosaic
hyperspectral sensor. The sensor tiles its focal plane with 4x4 or 5x5 blocks
of narrow-band filters. We call one such block a superpixel. Each filter leaks
into its neighbours, so every superpixel of P pixels (P = 16 or 25) is
multiplied by a P x P correction matrix, and P unsigned 16-bit bands leave for
each superpixel. The matrix varies slowly over the field of view. It is
interpolated bilinearly, once per tile of eight superpixels, from a 6 x 4 grid
of calibrated matrices.

The block is built in ASAP7 at 1.125 GHz. The top level ``mandolin_top``
contains the pixel ingress, the packet decoder, the superpixel gatherer, the
output merge, one coefficient engine partition ``mandolin_engine`` and four
unmixing lane partitions ``mandolin_lane``. Port tables are in the interface
document (``doc/interface.rst``). The findings of the design reviews and the
tests that cover them are in the design review table.

Levels and sizes
================

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - macros
     - own cells (plan)
     - cells limit
   * - top
     - ``mandolin_top``
     - 1
     - 8 x ``fakeram_256x64`` (line buffer)
     - 11,000
     - 22,000
   * - engine
     - ``mandolin_engine``
     - ``u_engine``
     - 12 x ``fakeram_256x64`` (coefficient banks)
     - 19,000
     - 38,000
   * - lane
     - ``mandolin_lane``
     - ``u_lane0`` to ``u_lane3``
     - 2 x ``fakeregfile_128x64`` (matrix buffer)
     - 23,000
     - 46,000

Trial synthesis (scan-capable flops, the RTL's clock gates, macros counted)
put the levels well away from the plan's estimates, so the planned sizes are
corrected here. Nothing was padded or cut.

.. list-table::
   :header-rows: 1

   * - level
     - plan
     - trial synthesis
     - planned size now
     - reason
   * - lane
     - 23,000
     - 15,387
     - 15,500
     - The ten multipliers share carry-save trees in six product groups, and
       the lane holds 2,407 flops, fewer than the estimate allowed for.
   * - engine
     - 19,000
     - 25,983
     - 26,000
     - Each interpolator is 2,200 to 2,800 cells of multiplier arithmetic,
       even at eight interpolators in place of sixteen.
   * - top (own)
     - 11,000
     - 15,217
     - 18,000
     - The FIFO's 16 x 99 bits are flops with a 16-to-1 read select (4,260
       cells), and the merge's assemblers took 4,109 cells at two beats per
       lane and 1,785 more at four (16,996 cells). The dispatcher's
       five-beat serializer (design review L1) added 925 more, 17,921 in
       all.

The whole block is then about 105,000 cells, against the 122,000 first
estimated. The figures come from the flow's synthesis logs
(``build/LEVEL/synth_stat.txt``) at the commit that this table was written
in. The macros have a typical timing view only, so every figure that rests on
them is an estimate. Memories, clock gates and synchronizers sit behind wrappers
(``sram_256x64``, ``regfile_128x64``, ``clock_gate``, ``cdc_sync``,
``reset_sync``). The platform's model of ``fakeregfile_128x64`` has the wrong
ports, so we keep our own model of it beside the RTL, with the ports of its
LEF and Liberty view (``rclk``, ``ren_in``, ``raddr_in``, ``rdata_out``,
``wclk``, ``wen_in``, ``waddr_in``, ``wdata_in``, ``wmask_in``).

Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - clock
     - mode ``func``
     - mode ``shift``
     - source
   * - ``core_clk``
     - 888.89 ps (1.125 GHz)
     - 10 ns
     - left edge of the outline
   * - ``pix_clk``
     - 5 ns (200 MHz)
     - 10 ns
     - receiver, notch edge

The two clocks are asynchronous in both modes. ``pix_clk`` is used only by the
pixel ingress and the write side of the asynchronous FIFO. In ``shift`` mode
``scan_en`` and ``test_mode`` are 1. Scan chains stay inside one clock domain
and hold at most 1,000 flops each. Every clock gate is an
``ICGx1_ASAP7_75t_R`` whose test enable is ``scan_en``.

Resets
======

``pix_rst_n`` and ``core_rst_n`` are active low. ASAP7 scan flops have no
asynchronous clear, so all logic uses a synchronous reset. Each raw reset is
caught by a ``reset_sync`` in its own domain and in the other domain. The
first two flops of a ``reset_sync`` clear asynchronously and release through
the two-flop chain. Their output then passes two plain flops before it resets
any logic, so the reset reaches the logic synchronously on both edges.
``test_mode`` bypasses the asynchronous part so that scan controls the reset
from its port.

.. list-table::
   :header-rows: 1

   * - reset
     - what it clears
     - what it keeps
   * - ``pix_rst_n`` alone
     - ingress register, both FIFO pointers and their synchronizers, the
       decoder's parser state
     - gatherer, engine, lanes, merge, configuration, coefficient banks
   * - ``core_rst_n`` alone
     - everything in ``core_clk``, both FIFO pointers, the partitions through
       the reset pipeline, the configuration (back to its defaults)
     - SRAM contents (undefined for use, they must be loaded again)
   * - both
     - the union of the above
     - SRAM contents

``s_axis_tready`` stays low until both domains are out of reset and the
write and read pointers agree, and a beat offered during a reset waits until
then. After a reset of either domain the decoder drops beats until a packet
header (``s_axis_tuser`` = 2'b11) or a start of frame (``s_axis_tuser`` =
2'b01). A reset of ``pix_clk`` alone ends the frame in progress at the reset,
as a start of frame does. A coefficient packet cut by a reset leaves the words
it had already written in its node, so that node must be loaded again.

Minimum reset length
--------------------

The reset must last long enough that no stale beat crosses the FIFO when
either domain is reset alone. The tightest case is a reset that the core
domain sees later than the pixel domain clears its write pointer:

- The pixel side clears its write pointer at the third ``pix_clk`` edge after
  the reset is asserted (catch flop, then two plain flops), so by 15 ns.
- The cleared pointer reaches the core side's pointer synchronizer within
  three ``core_clk`` cycles, so by 17.7 ns.
- The core side's read logic acts again only at the seventh ``core_clk`` edge
  after release (catch, release, two plain flops and two stages of the reset
  pipeline), 6 x 0.889 ns after the reset ends.

The reset therefore needs ``3 * T_pix - 3 * T_core`` = 12.3 ns. The other
direction, the read pointer into the pixel side, holds for any length. We
require 20 ns (4 ``pix_clk`` cycles) for each reset in ``func`` mode, which
leaves 7.7 ns of margin, and the testbench applies exactly that length. In
simulation 300 resets at 12 ns and longer passed, and resets of 10 ns let
stale beats through.

``s_axis_tready`` is low from the assertion of either reset, because the
second stage of both pixel-side synchronizers gates it and the raw reset
clears that stage at once. With ``test_mode`` set, which bypasses that stage,
it is low from the fourth ``pix_clk`` edge. A reset asserted just before a
``pix_clk`` edge can leave the ingress's write enable undecided at that edge;
whatever it writes then lies in an entry that the cleared FIFO pointers
discard, and no beat was handed over for it. ``m_axis_tvalid`` is low from the
sixth ``core_clk`` edge of a core reset, because that reset reaches the merge
synchronously. Beats handed over before that edge are correct beats of the
frame in progress.

Data formats
============

Pixels are 12-bit unsigned. Pixel ``p`` of a superpixel is the one in mosaic
row ``r`` and column ``c`` of the superpixel, ``p = r * R + c``, where R is 4
or 5 and P = R * R. A superpixel occupies bits ``[12p+11:12p]`` of the 300-bit
superpixel word, and bits above ``12P`` are zero.

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - note
   * - pixel
     - u12
     -
   * - matrix coefficient
     - s12 (two's complement)
     - the scale is chosen by the user through F
   * - grid step ``step_x``, ``step_y``
     - u4.12
     - node intervals per tile (x) or per superpixel row (y)
   * - interpolation weight ``wx``, ``wy``
     - 0 to 256, in 1/256
     - 9 bits
   * - product, pixel times coefficient
     - s24
     -
   * - band sum
     - s29
     - 25 products
   * - rounding position F
     - 0 to 15
     - output = sum / 2^F, rounded half up
   * - band
     - u16
     - saturated to 0 to 65535

Band arithmetic
---------------

Entry ``e = b * P + p`` of the matrix multiplies pixel ``p`` into band ``b``.
The band sum is ``sum_b = sum over p of coef[b*P+p] * pixel[p]``, exact in 29
bits. With ``trunc = sum_b >> F`` (arithmetic shift), ``guard = sum_b[F-1]``
and ``sticky`` the OR of ``sum_b[F-2:0]`` (both 0 when F = 0), the rounded
result is ``trunc + guard``, which is round half up. It is then saturated to
0 to 65535. The rounding is a module of its own (``lane_round``) whose input
flops hold ``trunc``, ``guard`` and ``sticky``, so that round half to even,
``trunc + (guard & (sticky | trunc[0]))``, can be made later in place.

Interpolation
-------------

For tile ``n`` of superpixel row ``r`` the grid position is
``X = n * step_x`` and ``Y = r * step_y`` in u.12, computed exactly. The
column is ``col = X >> 12`` and ``wx = X[11:4]``, except that a position at or
beyond 5.0 gives ``col = 4`` and ``wx = 256``. Likewise ``row = Y >> 12`` and
``wy = Y[11:4]``, with ``row = 2`` and ``wy = 256`` at or beyond 3.0. The four
neighbours are node ``(row, col)`` as ``c00``, ``(row, col+1)`` as ``c10``,
``(row+1, col)`` as ``c01`` and ``(row+1, col+1)`` as ``c11``, and each entry
is

``acc = c00*(256-wx)*(256-wy) + c10*wx*(256-wy) + c01*(256-wx)*wy + c11*wx*wy``

``coef = (acc + 32768) >> 16`` (arithmetic shift).

``acc`` fits in 30 bits and ``coef`` needs no saturation, because it is a
weighted mean of s12 values.

Configuration
=============

Configuration arrives in-band. A beat with ``s_axis_tuser[1]`` set belongs to
a packet. ``s_axis_tuser[0]`` marks the packet's first beat (its header), and
``s_axis_tlast`` its last. Bits ``[3:0]`` of the header give the packet type.
A packet of another type is dropped whole. Header bits not listed for a
packet's type are ignored.

Configuration packet (type 0)
-----------------------------

One beat. It becomes the pending configuration at its header beat, even when
the packet ends before its ``tlast``. Extra beats up to ``tlast`` are dropped.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - range
     - value after reset
   * - ``[3:0]``
     - type, 0
     -
     -
   * - ``[4]``
     - mosaic: 0 for 4x4, 1 for 5x5
     -
     - 1
   * - ``[11:8]``
     - rounding position F
     - 0 to 15
     - 10
   * - ``[21:12]``
     - row length S, in superpixels
     - 1 to 409 (5x5), 1 to 512 (4x4)
     - 409
   * - ``[31:22]``
     - superpixel rows per frame
     - 1 to 1023
     - 217
   * - ``[47:32]``
     - ``step_x``
     - u4.12
     - 0
   * - ``[63:48]``
     - ``step_y``
     - u4.12
     - 0

A row length or row count of 0 is taken as 1, and a row length above the
mosaic's maximum is taken as that maximum. The limit follows the mosaic bit of
the same packet.

Packet boundaries
-----------------

A packet ends at its ``tlast`` beat. A beat with ``tuser[0]`` set or
``tuser[1]`` clear before that also ends it, and is then handled as the new
header or as a pixel beat. A coefficient packet cut that way keeps the words
already written and drops a half-filled word. A beat with ``tuser`` = 2'b10
outside a packet is dropped, and it neither ends a frame nor adds pixels to a
line. A packet of an unknown type, or with a node number of 24 or more, still
ends an open frame.

Coefficient packet (type 1)
---------------------------

The header carries the node number in bits ``[12:8]``, ``node = row * 6 +
col`` with ``row`` 0 to 3 and ``col`` 0 to 5. A node number of 24 or more
drops the packet. Each following beat carries eight coefficients, entry
``8k + i`` of data beat ``k`` in ``tdata[12i+11:12i]``, in band-major order.
A 5x5 matrix takes 79 beats (625 entries) and a 4x4 matrix 32. Up to 80 data
beats are stored, and further beats are dropped.

Storage
-------

The twelve banks form four parity classes of three banks. Node ``(row, col)``
belongs to class ``(col & 1) | (row & 1) << 1`` and sits in slot ``(row >> 1)
* 3 + (col >> 1)`` of it. Class word ``w`` (0 to 39) of a node holds entries
``16w`` to ``16w+15`` at address ``slot * 40 + w``. Its three banks hold bits
``[63:0]``, ``[127:64]`` and ``[191:128]`` of the 192-bit word, entry
``16w+i`` at ``[12i+11:12i]``. The decoder writes word ``w`` when data beat
``2w+1`` arrives (counting data beats from 0), or at ``tlast`` after an odd
number of data beats, with the upper eight entries zero.
A header-only coefficient packet writes nothing.

When configuration applies
--------------------------

The last configuration packet before a start of frame applies to that frame
and to every later frame until another one arrives. The gatherer captures the
pending configuration at the start of frame. It keeps one copy for the frame
being written and one for the frame being dispatched, and a third start of
frame waits until the dispatcher has taken its copy. It then travels with the data:
the engine takes it with the frame's ``cfg_start``, each lane with the
frame's first superpixel (``sp_frame``), and the merge with the frame's first
superpixel in its order queue. The previous frame's last superpixel row
therefore finishes with its own settings.

Any packet also ends an open frame, exactly as a start of frame does. A
coefficient packet with a node below 24 and no ``tlast`` on its header then
waits, with ``s_axis_tready`` falling once the FIFO is full, until the
gatherer holds no data of an earlier frame and the engine reports
``ld_idle``, because the banks have no second copy. Other packets wait for
neither. While both hold, such a packet right behind another packet, with its
beats already in the FIFO, delays every later input beat by exactly 9 core
cycles plus one per data beat, and a header-only packet by 4.

Data flow
=========

Pixel ingress and FIFO
----------------------

The ingress registers ``s_axis_`` on ``pix_clk`` and writes a 16-entry
asynchronous FIFO of 99 bits (``tdata``, ``tuser``, ``tlast``). Gray pointers
cross through ``cdc_sync``. At 8 pixels per ``pix_clk`` cycle the input
carries 1.6 Gpixel/s, and the core side reads one beat per ``core_clk`` cycle,
so the FIFO is nearly always empty.

Packet decoder
--------------

The decoder reads the FIFO, passes pixel beats to the gatherer, writes
configuration packets to the pending configuration and coefficient packets to
the engine's banks over ``ld_``. Before it handles any packet it sends the
gatherer a frame break, which closes an open frame as a start of frame would.

Superpixel gatherer
-------------------

The gatherer cuts each line into slices of one superpixel row (R pixels,
``12R`` bits) and stores them in the eight line-buffer macros, used as one
memory of 2,048 slots of 64 bits (slot bits ``[10:8]`` select the macro). A
group is the R mosaic lines of one superpixel row. With S superpixels per row
a group has ``N = R * S`` slices, at most 2,045 (5x5) or 2,048 (4x4).

Groups are stored in place. The slice with write index ``x = line * S + s``
of group ``k`` sits in slot ``x * S^k mod (N-1)``, and slice ``N-1`` always
sits in slot ``N-1``. Read position ``j = s * R + line`` of group ``k`` is then
slot ``j * S^(k+1) mod (N-1)``, which is the slot that write index ``j`` of
group ``k+1`` takes. Both streams step through slots by one modular add of
their stride. The stride is multiplied by S once per group by a serial modular
multiplier, and it carries on across frames of the same geometry. A write of
group ``k+1`` waits for the read at the same index of group ``k``, and the
read of superpixel ``s`` waits until line ``R-1`` of its group has written
slice ``s``. A frame whose mosaic or row length differs from the previous one
waits until the previous frame's last group has been read, and then starts
with stride 1. The input stalls meanwhile, for up to one group's lane time
(about 6,500 cycles), so ``s_axis_tready`` falls when the sensor sends such a
frame without vertical blanking. A start of frame that finds the line buffer
empty also restarts at stride 1.

At most one write and one read are offered to the macros per cycle. A write
always wins, and a read that meets a write in the same macro retries in the
next cycle. The gatherer takes at most one beat every two cycles, which is
still 2.8 times the sensor's peak. A cut group is closed by writing zero
slices, up to ``(R-1) * S`` of them, while the input waits.

Line and frame rules:

- A line ends at ``tlast``. A short line is padded with zero pixels to S
  slices, and pixels beyond ``R * S`` are dropped.
- After ``rows`` superpixel rows, or once a packet or reset has ended the
  frame, further lines are dropped until the next start of frame.
- A line in progress when a start of frame or a packet header arrives ends
  there as a short line.
- A start of frame, a packet or a reset of ``pix_clk`` that arrives inside a
  group closes that group with zero lines, and that group is the frame's last.
  One that arrives at a group boundary ends the frame after the group before.
  The boundary is the ``tlast`` of the group's last line, even while that
  line's slices still wait to be written.
  A frame with no line produces nothing. A group still open when the input
  stops waits for the next start of frame or packet.

Dispatch
--------

Five (or four) slice reads assemble a superpixel in a 300-bit register. The
dispatcher then copies it into a shift register and sends it over the shared
60-bit bus ``sp_data`` in five beats, with a shift strobe and a load strobe
per lane (see the interface's handshakes). A 300-bit bus, as first planned,
needed about 730 wires across the spine under the lanes where about 650
tracks exist, and the top's global route overflowed there (see the top's
routability record). The five beats take 5 of the 17.6 core cycles that a
5x5 superpixel may take at 1600 Mpixel/s (11.25 for 4x4), and a token waits
only while the previous one is still being sent. A tile is
eight consecutive superpixels of one superpixel row, so a row has
``T = ceil(S / 8)`` tiles. Lane ``l`` takes superpixels ``8n + l`` and
``8n + l + 4`` of tile ``n``. A lane that has nothing in a short last tile
gets an empty token instead, so every lane sees every tile. The first token
of a tile for a lane carries ``sp_first``, and the first token of a frame for
a lane carries ``sp_frame``, with the frame's ``cfg_mosaic`` and
``cfg_round``. Each lane has one input slot, and the dispatcher holds a
credit for it that ``sp_taken`` returns.

Empty tokens follow the row's last superpixel, to lanes ``S mod 8`` up to 3
when the last tile holds fewer than four superpixels.

Before the first token of a frame the dispatcher pulses ``cfg_start`` to the
engine with the frame's geometry. It pulses ``cfg_end`` once every lane has
returned the credit of its last token of the frame. Every lane has then
swapped to the frame's last tile, so a matrix that the engine writes after
that point is a prefetch that no lane will use. For every superpixel it dispatches, it also pushes an entry into
the merge's order queue (lane, mosaic, last of row, first of frame, last of
frame).

Coefficient engine
------------------

The engine sequences tiles itself from the geometry that ``cfg_start``
brings. For each tile it reads the four neighbours' class words (40 words
for 5x5, 16 for 4x4) once every two cycles. The banks hold each word for two
cycles, so eight interpolators take its two halves in turn, and an 8-to-10
gearbox packs their results into 120-bit lane words. Sixteen interpolators
would have finished a matrix about 20 cycles sooner, but they put the engine
over its cell limit at trial synthesis (40,520 cells), and eight meet the
125-cycle bound with room. Lane word
``t`` holds entries ``10t`` to ``10t+9``, entry ``10t+m`` at
``[12m+11:12m]``, and entries at or above ``P * P`` are zero. The engine
writes the 63 words (26 for 4x4) on ``cw_en``, ``cw_addr``, ``cw_data``,
which all four lanes take in the same cycle. ``cw_addr[6]`` selects the half
of the lanes' matrix buffer and ``cw_addr[5:0]`` the word.

Tile handover is local to each lane:

- The engine writes tile ``n+1`` into the half that no lane reads and then
  pulses ``cw_done``, which sets a ready flag in every lane. ``cw_first``
  comes with ``cw_done`` when the matrix is a frame's tile 0.
- A lane swaps halves in the cycle it accepts the first token of a tile, and
  it may accept that token only with its ready flag set. A token with
  ``sp_frame`` also needs the matrix to be tagged first of frame. The lane
  then pulses ``cw_swap``.
- The engine starts the matrix of tile ``n+2`` only when all four lanes have
  swapped to tile ``n+1``. A slow lane holds the engine back, never the
  reverse.
- After reset the lanes read half 1 and the engine writes its first matrix
  into half 0.
- After ``cfg_end`` the engine starts no further matrix. When the matrix in
  progress is written it raises ``ld_idle``.
- At ``cfg_start`` the engine writes tile 0 into the half that the lanes do
  not read. A matrix that was written after a frame's last tile but never
  swapped in is overwritten this way, and the lanes wait for ``cw_first``
  before they accept the new frame's first token. Because ``cfg_end`` comes
  only after every lane has swapped to the frame's last tile, a matrix still
  unswapped at ``cfg_start`` is always such a prefetch. This needs every
  lane's ``cw_swap`` to reach the engine before ``cfg_start`` does. A swap
  takes three registers to the engine (lane, top, engine port), and the
  credit that releases ``cfg_end`` takes three to the dispatcher, after which
  ``cfg_start`` needs at least four more cycles to act, so a register added
  on the swap path alone must stay within four cycles.

From the fourth ``cw_swap`` to ``cw_done`` a 5x5 matrix must take at most 125
cycles, so that the engine keeps pace with a tile of eight superpixels, which
four lanes finish in 126 cycles.

Unmixing lane
-------------

.. list-table::
   :header-rows: 1

   * - stage
     - cycle after accept
     - work
   * - read and select
     - t
     - coefficient word t read from both macros (60 bits each), ten pixels
       selected into an operand register
   * - operands
     - t+1
     - coefficient word at the macro outputs
   * - multiply
     - t+2 to t+3
     - ten s12 by u12 products, two stages
   * - reduce
     - t+4
     - segmented sum of the ten products and accumulate
   * - round
     - t+5 to t+6
     - shift by F, guard and sticky, round, saturate, band buffer

A superpixel moves from the input slot into the working register in the cycle
that reads its word 0 (t = 0). Word ``t`` feeds multiplier ``m`` with entry
``10t + m``, so multiplier ``m`` needs pixel ``(10t + m) mod P``, a 5-way
select for 5x5 and an 8-way select for 4x4. A band spans 2.5 words, so each
word's ten products split at one band boundary into a closing sum and an
opening sum. The last word is read in cycle 62 (25 for 4x4), so the next
superpixel can be accepted in cycle 63 (26). The lane keeps the parameter
``NUM_MACS`` at ten, and an elaboration check holds ``NUM_MACS * 12`` within
the 128 bits that the two macros read per cycle.

A 32-band buffer holds a superpixel's bands while the merge serves the lanes
ahead of it. The lane accepts a superpixel only when the buffer can take all
of its bands, so the pipeline never stalls once a superpixel has started.

Both matrix macros are read in the same cycles, at the same address, and only
for superpixels. Word ``t`` of a superpixel is read in cycle ``t`` after its
accept, where cycle 0 is the accept cycle and ``sp_taken`` is 1 in cycle 1.
The reads of one superpixel therefore take consecutive cycles and never
pause, whatever ``band_ready`` does.

.. list-table::
   :header-rows: 1

   * - token
     - cycles with a read
     - reads of each macro
   * - 5x5 superpixel
     - 0 to 62
     - 63
   * - 4x4 superpixel
     - 0 to 25
     - 26
   * - empty token
     - none
     - 0

The macros are read in no other cycle. An idle lane reads nothing, and
neither does a token that waits in the slot for its matrix or for room in the
band buffer. A reset cuts the reads of a superpixel in progress. The macros
may still be read in the first cycle in which the lane's ``core_rst_n`` is
low, because the edge that ends that cycle is the one that clears the word
sequencer, and they are read in no later cycle of the reset. A read reaches
no port and costs only power, so the testbenches count reads through the
macro model.

Latency is counted from the cycle in which ``sp_load`` offers a superpixel to
an idle lane whose matrix is ready, to the cycle in which its last band is
valid at ``band_data``. It must be at most 71 cycles for 5x5.

Output merge
------------

The merge reads all four ``band_`` ports in every cycle into a four-beat
(32-band) assembler per lane and sends whole beats in dealing order, as the
order queue gives it. Four beats hold a whole 5x5 superpixel, so a lane's
bands leave its buffer while the lanes ahead of it in dealing order are still
being sent. With two beats the lanes fell out of step by about 14 cycles
each, a tile's four swaps spread over about 42 cycles, and tiles took about
131 cycles against 126 (design review V4). It packs eight bands per 128-bit beat, band ``8k+i`` of
beat ``k`` at ``[16i+15:16i]``. A 5x5 superpixel takes four beats, the last
one holding band 24 and seven zero bands, and a 4x4 superpixel two.
``m_axis_tlast`` marks the last beat of each superpixel row,
``m_axis_tuser[0]`` a frame's first beat and ``m_axis_tuser[1]`` its last
beat. ``m_axis_tuser[2]`` is reserved and driven 0.

Throughput
==========

.. list-table::
   :header-rows: 1

   * - mosaic
     - cycles per superpixel
     - four lanes at 1.125 GHz
     - engine matrix
     - tile
   * - 5x5
     - 63
     - 1.786 Gpixel/s
     - 89 cycles
     - 126 cycles
   * - 4x4
     - 26
     - 2.77 Gpixel/s
     - 43 cycles
     - 52 cycles

The sensor peaks at 1.6 Gpixel/s. A 5x5 group of 2,048-pixel lines arrives in
7,200 ``core_clk`` cycles and the lanes need about 6,500 for it, short last
tile included, so the in-place line buffer needs only that the lanes keep up
on average. Every pixel becomes one band, so the output carries 1.42 bands per
cycle on average, and the merge can take up to four.

Narrow rows add a short last tile per row, whose matrix costs a whole engine
turnaround. At the sensor peak with no blanking, 5x5 runs at full rate from
S = 34 superpixels per row upwards (S = 33 and below stalls for some widths,
among them 1 to 6, 9 to 11, 17 to 19, 25 and 33), and 4x4 from S = 5. These
figures come from simulations of the RTL with two frames of 24 to 300 rows.
Narrower rows need vertical or horizontal blanking.

Timing budgets
==============

Setup is signed off at SS (0.63 V, 100 C) with 5% OCV on cells and nets, 10%
on the typical-only macros, and uncertainties of 27 ps on ``core_clk`` and 150
ps on ``pix_clk``. Hold is signed off at SS and FF with 8 ps.

The ``s_axis_`` ports count their 1.75 ns from the ``pix_clk`` pin, because the
receiver forwards that clock with the data. The ``m_axis_`` ports count their
400 ps from the mean clock arrival at our registers, because the ISP is
clocked by the SoC's balanced tree. Each ready signal takes the budget of its
stream.

Every partition port is registered inside the partition. A partition path
from a port to its first register, or from its last register to a port, gets
40% of the period (355 ps), and the partition's constraints give the other
60% (533 ps) to the outside. The top's path between two partitions is then a
register-to-register path through the channel, and the flat timing run across
all levels confirms the split.

Floorplan
=========

The outline is an L: a 500 x 250 um bounding box (W = 2H) less its
upper-right quarter, where the sensor receiver sits. It is drawn as the die
polygon, so the notch has no rows, no supply shapes and no routing. The area
is 93,750 um2.

.. list-table::
   :header-rows: 1

   * - region
     - contents
   * - upper-left quarter
     - the four lanes side by side (52.7 x 123.7 um each, R0, abutting, bus
       pins on their bottom edges), right edge on the inner corner
   * - spine, 11.9 um high
     - horizontal channel under the lanes from the left edge to the inner
       corner: dispatch bus, broadcast, band returns
   * - lower-left quarter
     - the output merge and ``m_axis_`` registers in a 35 um column at the
       left edge, the engine (213.8 x 111.8 um) to their right, with its
       broadcast pins on its top edge and its ``ld_`` pins on the upper half
       of its right edge, facing the decoder
   * - lower-right quarter
     - ingress and FIFO under the notch pins, then the decoder and the
       gatherer with its eight line buffers in facing pairs along the bottom
       edge

The height follows from the partitions' areas. With a lane of area
``A_lane`` (6,517 um2 at 46%) and the engine's ``A_engine`` (23,806 um2 at
52%), the left half fits when

``4 * A_lane / (H - 2.16) + A_engine / (H - 17.16) + 12 + 2.16 <= H``,

which first holds at H = 236 um. We take H = 250 um and keep the other 14 um
for growth, because the outline never grows after RTL freeze.

Pins
----

- ``pix_clk``, ``pix_rst_n`` and the ``s_axis_`` stream lie on M5 along the
  notch's lower edge (y = 125 um) from x = 252 um at a 0.192 um pitch, in the
  order ``pix_clk``, ``pix_rst_n``, ``tvalid``, ``tready``, ``tlast``,
  ``tuser[1:0]``, ``tdata[0]`` to ``tdata[95]``. This is the pin order for
  the receiver.
- ``core_clk`` lies on M4 at the spine's mouth on the left edge. The band
  stream lies below it, and ``core_rst_n``, the scan controls and the scan
  chains above it.
- No signal pin lies on any other edge.

RTL freeze
----------

The RTL is frozen at commit 2a9a453, the last change to ``rtl/`` (the
dispatcher's five-beat transfer, design review L1). Later changes to the RTL
come only as the two ECOs, or with a reason from a report, a review or a
failing test and a row in the design review table. The fifth scan chain of
the top's own ``core_clk`` flops is such a change (design review F1). The outline is final and never grows:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - shape
     - L: the bounding box less its upper-right quarter (the notch)
   * - bounding box
     - 500 x 250 um, from (0, 0) to (500, 250)
   * - notch
     - 250 x 125 um, from (250, 125) to (500, 250)
   * - area
     - 93,750 um2
   * - lane
     - 52.704 x 123.66 um (46% at the start), four side by side
   * - engine
     - 213.84 x 111.78 um (52% at the start)
   * - spine
     - 11.88 um between the engine and the lanes

The height follows from the derivation above (236 um needed, 250 um taken),
the width is twice the height, and the spine is the widest channel that the
specification's 12 um allows. The top's own cells and the eight line buffers
fill the lower-right quarter and the merge column at 49% after the clock
tree.

The partitions' outlines are fixed figures in their level settings
(``die_width`` and ``die_height``). Each height comes from the top's floorplan
(four lanes over the spine, the engine under it), and each core keeps 1.08 um
to the die edge, so the lane's core is 450 rows of 0.27 um (121.50 um) and
the engine's 406 rows (109.62 um). Each width was computed once, at RTL
freeze, as the netlist's cell and macro area after scan replacement divided
by the planned utilization and the core height, rounded up to the 0.054 um
site and widened by the two margins. The floorplan computes that width again
from the current netlist and stops if the frozen outline puts the
utilization more than half a point away from the plan, because the outline
never changes and a larger netlist must be answered in the design, not in the
floorplan.

.. list-table::
   :header-rows: 1

   * - partition
     - die (um)
     - core (um)
     - planned utilization
     - cell and macro area at release 1.0.1
     - utilization at the frozen outline
   * - lane
     - 52.704 x 123.66
     - 50.544 x 121.50 (936 sites)
     - 46%
     - 2,834.0 um2
     - 46.15%
   * - engine
     - 213.84 x 111.78
     - 211.68 x 109.62 (3,920 sites)
     - 52%
     - 12,048.4 um2
     - 51.92%

Partitions route signals and supplies up to M6. The top routes up to M7,
which runs vertically and is the only layer over a partition, so the top's
horizontal wiring stays in the channels. M8 and M9 carry the top's supply
mesh, joined to the partitions' M6 straps through M7.

Clocking
========

``core_clk`` enters at the spine's mouth. Its tree at the top runs along the
spine to the lanes, the engine and the top's own registers, and each
partition has its own tree from its ``core_clk`` pin. The top's tree is built
for its registers and clock gates only. Each partition's clock pin then gets
a buffer at the pin, driven from the tree node whose arrival puts the
partition's registers level with the top's: the top registers' mean arrival
less the partition's own insertion, which its timing view gives as the mean
of its shortest and longest clock paths. The line buffers' clock pins hang on
the register tree the same way, at the registers' mean arrival, not on a tree
of their own.
``pix_clk`` enters on the notch edge and clocks only the ingress and the
FIFO's write side, right under its pin. Clock gates sit in the RTL, one per
register bank that loads rarely, and their test enable is ``scan_en``.

Clock skew budget
-----------------

The tree's skew is paid for in hold buffers. The shortest register-to-register
path in the design is a scan connection from one flop's ``QN`` straight to the
next flop's ``SI``. With no skew and 1 fF of load, it meets hold by the
margins below (the kit's LVT Liberty, the worst of ``SDFHx1`` to ``SDFHx4``).
Less the 8 ps hold uncertainty, that margin is the spread of clock arrivals
that such a path absorbs without a buffer, and it is the skew limit that our
clock tree check applies to every clock at every level. A sink's arrival is the
midpoint of its early and late arrival, and the sinks are the register clock
pins, the macros' clock pins and the partitions' clock pins with the tree that
each partition's view states.

.. list-table::
   :header-rows: 1

   * - corner
     - hold margin with no skew
     - skew limit
   * - SS
     - 52.4 ps
     - 44.4 ps
   * - TT
     - 33.4 ps
     - 25.4 ps
   * - FF
     - 25.4 ps
     - 17.4 ps

At SS the limit equals the 5% of the period (44.4 ps) that sign-off allows
between a port register and the mean arrival, so a tree within it also keeps
every port register within the port budget.

Scan
====

Every flop but the reset synchronizers' first two is a scan flop. Chains stay
inside one clock domain and hold at most 1,000 flops.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - ports
   * - lane
     - 4 on ``core_clk``
     - ``scan_in[3:0]``, ``scan_out[3:0]``
   * - engine
     - 4 on ``core_clk``
     - ``scan_in[3:0]``, ``scan_out[3:0]``
   * - top
     - each partition's chains, then 5 of its own on ``core_clk``, then 2 on
       ``pix_clk``
     - ``scan_in[26:0]``, ``scan_out[26:0]``

Lane ``l`` takes top chains ``4l`` to ``4l+3`` and the engine chains 16 to
19. No chain crosses a partition's edge, so none needs a lockup latch. The
top's own ``core_clk`` flops (4,702 in top 6) fill five chains of about 940,
because four chains held up to 1,176 each, over the limit.

Build repeatability
===================

Every stage of the flow is redone only when the content of its inputs
changes, and a stage given the same inputs must give the same outputs, so
that a clean build on any machine of this kind rebuilds the released
databases. We hold the flow to three rules:

- Synthesis parses on one thread and sorts the design by name after
  ``splitnets``, whose wire order otherwise follows object addresses.
- Each level runs OpenROAD at a fixed thread count (lane and engine 5, top
  12), because the placer's and router's results depend on it.
- A partition's outline is a fixed figure, so a changed netlist changes the
  placement but never the outline.

Under these rules the netlists repeat exactly. The lane's databases and
parasitic files repeat too (only the SPEF's date line differs), on one
machine and across machines. The engine's need not, even on one machine:
the mirroring step of its clock tree stage can orient a few cells otherwise,
and every later stage then differs. A figure that rests on placement or
routing can therefore move from build to build. The largest moves seen were
7.3 ps of setup, 0.9 ps of hold, 0.04 points of IR drop and 0.3% of cell
area in the lane (from a changed netlist), and 15 ps of routed setup slack
in the engine (from the same netlist), which is the margin that each level's
sign-off figures should keep.
