=====================================
Lane placement: scan enable fanout
=====================================

The first placement of the lane RTL missed setup by 362 ps at SS, and almost
every failing path started at ``scan_en``. The flow reads the functional
constraints with ``scan_en`` and ``test_mode`` left free, so that shift paths
also get hold repair. That left ``scan_en`` timed as a functional input with
533.3 ps outside the partition and 2,441 loads inside it (2,407 scan flops and
34 clock gates).

What the tools said
===================

From ``3_place_setup.rpt`` of that run::

  Startpoint: scan_en (input port clocked by core_clk)
  Endpoint: g_group[5].u_multiply.carry[16]$_DFF_P_
      533.3  533.3 v input external delay
       30.9  564.2 v scan_en (in)
       36.6  600.8 v load_slew180/Y (BUFx24_ASAP7_75t_SL)
       ...        (32 buffers, most of them rebuffer chains)
        1.2 1175.4 v g_group[5].u_multiply.carry[16]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
     -362.1   slack (VIOLATED)

Repair spent its passes on ``scan_en`` and left the functional paths
untouched.

Diagnosis
=========

``scan_en`` is 0 in the functional mode and only switches in the shift mode,
whose period is 10 ns. The shift constraints give it 6 ns outside, so 4 ns are
left for the tree inside the partition. Timing it against the 888.89 ps
period asks for a tree that no sign-off mode needs, and it hides the real
functional paths.

Fix
===

The flow session (``flow/timing_setup.tcl``) now adds a multicycle of five
core cycles for setup, and four for hold, from ``scan_en`` and ``test_mode``.
Five cycles less the functional port delay leave 3.9 ns, about what the shift
mode leaves. The committed SDC files are unchanged, so sign-off still times
each mode with its own constraints.

.. list-table::
   :header-rows: 1

   * - run
     - worst setup slack (ps)
     - TNS (ps)
     - worst endpoint
   * - before
     - -362.1
     - -494,802
     - ``carry[16]/SE`` from ``scan_en``
   * - after
     - +40.9
     - 0
     - ``round_position[0]/D`` from ``core_rst_n``

Both runs used the 49 x 133.4 um outline of the first floorplan. After the fix
the worst register-to-register path had 132 ps of slack (``closing_stage`` to
``u_accumulate.closing_sum``, 14 cells).

Not checked
===========

The clocks are ideal at placement, so the scan enable tree is not yet timed
against the built clock tree, and the shift mode was not timed on its own.
