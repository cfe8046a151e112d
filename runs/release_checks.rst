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

On top 9, ``signoff run --release -j 4 --out build/signoff_release/mandolin_top``
did not finish. The kernel's out-of-memory killer ended it after 1,286 s
(exit 137), while the machine also ran the ECO top's route and the clean
build's lane and engine routes. Every check it had finished by then passed
(equiv, bench, coverage, grid, placement, crossings, parasitics, electrical,
corners, slack, rtl, power); DRC, LVS, IR and the rest had not reported. It
was not run again, because a top's run takes about 17 GB and the clean
build's top and the ECO top's route held about 30 GB for the rest of the
session.

On clean build 1 (``runs/clean_build.rst``), in the build's own folder and
each into ``build/signoff_release/LEVEL`` with ``-j 3``, on the databases and
GDS that its recorded runs judged:

.. list-table::
   :header-rows: 1

   * - level
     - run
     - result
   * - ``mandolin_lane``
     - lane 9
     - ``SIGNOFF PASS mandolin_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults``
   * - ``mandolin_lane_eco``
     - ECO lane on lane 9
     - ``SIGNOFF PASS mandolin_lane_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults``
   * - ``mandolin_engine``
     - engine 9
     - ``SIGNOFF PASS mandolin_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults``

The lock check is not applicable in the build's folder, which has no copy of
the specification's locked limits beside it. Not run with ``--release``: the
ECO lane on lane 8. Top 10 and the ECO top on top 10 follow below. Release
1.0 was declared later, on clean build 2 (below).

Top 10
======

``signoff run --release -j 4 --out build/signoff_release/mandolin_top`` on
top 10 started at 12:40 UTC beside the ECO top's run and the own checks, and
was stopped after 16 minutes when the machine had 13 GB of memory left. It
started again at 13:12 UTC and was stopped with the session, without a
verdict.

It ran in full on the next day, with ``-j 6``, beside clean build 2's
partitions and top layout stages, on the same database and GDS as top 10's
recorded run::

    PASS  drc          3 of 3 items passed, 3391 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mandolin_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The record check compared the run with top 10's recorded figures, since the
run has no ``--record``.

The ECO top on top 10 followed, with ``-j 6`` and ``--out
build/signoff_release/mandolin_top_eco``, on the database and GDS of its
passing run (``runs/eco_top_fullscale.rst``)::

    PASS  frozen       8 of 8 items passed, 230 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mandolin_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

So every level of both revisions of clean build 1 passes with the release
bars. The ECO lane on lane 8 has not run with them.

Clean build 2
=============

On clean build 2 at commit f3d335c (``runs/clean_build.rst``), in the
build's own folder and each into ``build/signoff_release/LEVEL``, on the
databases and GDS that its recorded runs judged. The partitions ran with
``-j 3`` beside the top's clock pin stage, the top with ``-j 6`` beside the
ECO top's stage and run:

.. list-table::
   :header-rows: 1

   * - level
     - run
     - result
   * - ``mandolin_lane``
     - lane 11
     - ``SIGNOFF PASS mandolin_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults``
   * - ``mandolin_lane_eco``
     - ECO lane on lane 11
     - ``SIGNOFF PASS mandolin_lane_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults``
   * - ``mandolin_engine``
     - engine 10
     - ``SIGNOFF PASS mandolin_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults``
   * - ``mandolin_top``
     - top 11
     - ``SIGNOFF PASS mandolin_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults``

The top's run took 4,492 s to its DRC check, against 3,609 s for the
recorded run, since it ran beside the scratch route and the own checks.

The ECO top on top 11 passed its stage and its recorded run at commit
2f0b809. ``signoff run signoff/mandolin_top_eco.toml --release -j 6 --out
build/signoff_release/mandolin_top_eco`` then ran in the build's folder at
that commit, from 14:40 to 15:41 UTC on 2026-12-28, alone on the machine, on
the database and GDS of the recorded run::

    PASS  frozen       8 of 8 items passed, 199 s
    PASS  mutants      2 of 2 items passed, 2396 s
    PASS  drc          3 of 3 items passed, 4221 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mandolin_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

The record check compared the run with the recorded run's figures (setup
+5.4 ps, hold +3.9 ps, 55 ECO cells, 242.5 mW). So every level of both
revisions of clean build 2, the build of release 1.0, passes with the
release bars.
