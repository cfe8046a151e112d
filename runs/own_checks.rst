=================================
Scan shift and four-state checks
=================================

Sign-off does not trace scan chains and does not look for unknown outputs
after reset, so we run two short checks of our own. Both are make targets in
``checks.mk``. Each one fails, with exit code 2, when a tool, a file, a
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
