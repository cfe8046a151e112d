=====================================
Sign-off with the release bars
=====================================

``signoff run --release`` applies the release bars, under which an open item
fails. It ran on the base revision's partitions, each into its own folder
(``--out build/signoff_release/LEVEL``, without ``--record``), on the same
databases and GDS as their recorded runs:

.. list-table::
   :header-rows: 1

   * - level
     - run
     - result
   * - ``mandolin_lane``
     - lane 8
     - ``SIGNOFF PASS mandolin_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
   * - ``mandolin_engine``
     - engine 8
     - ``SIGNOFF PASS mandolin_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``

Not run with ``--release``: the top (top 9), whose run takes about an hour,
most of it DRC; the ECO lane; and the ECO top, which has no finished
database. Release 1.0 is not declared, because no ``make signoff`` from a
clean checkout has run.
