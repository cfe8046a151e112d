==========================
Top 6: layout-rule markers
==========================

Top 6 (see the top clock tree record) failed sign-off's router-rule check,
DRC and LVS with four classes of markers that neither partition shows. We
read each class against the routed database (``5_route.odb``), the final
database and DEF, and the GDS. Three of the four come from one step. The
stage on extracted parasitics (``flow/route_eco.tcl``) writes its database
after an extraction in the same session, and in top 6 it routed nothing
again.

The router's patches
====================

The detailed router meets minimum area, the V1 end-cap and some corner
spacing with patches, small rectangles kept in the wire (``RECT`` in the
DEF). An extraction rewrites every wire of its session as chains of segments
and drops the patches. The partitions' eco stage routes every net again after
its extraction, so their final DEFs keep 28,925 (lane) and 49,608 (engine)
patches. Top 6 ran the stage without repair (``eco_repair 0``), no cell
changed, and the database was written without a single patch.

.. list-table::
   :header-rows: 1

   * - database (top 6)
     - patches
   * - ``5_route.odb``, as the router wrote it
     - 45,319
   * - ``5_route.odb`` after ``extract_parasitics`` in the same session
     - 0
   * - ``5_eco.odb``, ``final.odb`` and ``final.def``
     - 0

V1 enclosure by M2
------------------

DRC found 19,920 V1.M2.EN.2 markers in its 266 windows: 11,609 in the top's
own rows right of the engine and under the notch, 4,380 in the column at
the left edge and 3,931 in the spine. None lies inside a lane or the
engine. At the first one (270.081, 118.341 um, net ``_12429_``) a VIA12
under a VIA23 lands on an M2 pad of 28 x 18 nm, which ends 5 nm past the cut
on both sides. The deck drops end-caps of exactly 5 nm when it sizes them
down by 2.5 nm, so the cut fails. The router had widened the pad:

.. code-block:: text

   5_route.def   NEW M2 ( 270081 118341 ) RECT ( -23 -9 0 9 )
   final.def     (no patch on _12429_)

The same loss gives sign-off's 19,919 minimum-area markers on M2 to M6
(``rules/Min_Area``), the first at 267.237 80.145 um, where ``5_route.def``
has a patch too. The other suspects were checked and cleared. The partition
GDS files bring their own ``VIA_VIA12`` and standard cells under the top's
names, and KLayout adds their shapes to the top's cells, but every cell of
``final.gds`` equals each of its sources shape for shape (248 cells). The
``.lyt`` finds its LEFs, since every via cell is present. Grid, rows, tracks
and fill are those of the partitions.

Corner spacing
--------------

Sign-off's router-rule check found 3,507 corner-spacing markers (M3 2,226,
M4 826, M2 289, M5 165, M6 1) and DRC 2,231 (M3.S.6 1,957, M2.S.6 274). Of
the 3,507, 3,425 are between two signal nets of the top, 70 within one net,
7 between a top wire and a top cell, and 5 against VSS. The five lie at the
supply via stacks at 158.0 and 179.6 um in the spine, four of them on the
router's own markers (below). None involves a partition pin or obstruction,
and both abstracts carry obstructions on M1 to M6.

At 268.84 118.16 um, M3.S.6 marks the end of an M3 wire of ``_06404_`` and a
VIA34 pad of ``net10639``, 18 nm apart in x and 8 nm in y. The router had
added ``NEW M3 ( 268821 118179 ) RECT ( -9 -23 9 -14 )``, which lets the two
shapes overlap in y, so that they run side by side at 18 nm instead of
meeting corner to corner. The router's own checker (``drt::check_drc`` over
the whole die) finds 44 corner-spacing markers and no minimum-area marker in
``5_route.odb``, 449 markers in all, some of them false ones at its tile
edges. In the box from 170 115 to 190 125 um it finds 2 corner-spacing
markers where sign-off found 290.

M2 shapes missing from the GDS
------------------------------

The rewritten wires also end 11 nets with a segment of 3 nm and zero
extension after one with the default extension, for example ``net5560``:

.. code-block:: text

   final.def    VIA23 ( 272460 * ) ( 272457 * 0 ) ;
   6_gds.log    Warning: Joining path (or parts of it) because of short-edged begin or end segments
                (layer M2 (20/0), first point 1090980,172332) (line=1261407, cell=, file=final.def)

KLayout joins such an end segment into the path and gives the joined end no
extension, so 6 nm of the previous segment's extension (272.451 to 272.457
um at y 43.083) is lost. This is sign-off's ``on M2 at 272.454 43.083 um``.
The eleven nets are ``_01573_``, ``_03715_``, ``_03763_``, ``_05425_``,
``net4145``, ``net4284``, ``net5560``, ``net7165``, ``net7772``,
``net7928`` and ``net8065``. The GDS rule did not stop on the warnings,
because its check looked for ``WARN`` in capitals and KLayout writes
``Warning``. The same check also passed a GDS whose ``.lyt`` could not find
its LEFs: the lane's DEF streamed with a ``.lyt`` written for another folder
gave 180,110 ``Invalid via name`` warnings and no match.

Fix
---

- The eco stage must not write wires that an extraction has touched. The
  flow now extracts the routed database in a session of its own
  (``flow/extract.tcl``, make's ``5_route.spef``), and the eco stage reads
  that SPEF, so nets that it does not route again keep the router's wires.
  Top 6e ran the same order from a copy of the stage before that change.
- ``flow/final.tcl`` now refuses a routed database that holds no patch. It
  stopped on top 6's ``5_eco.odb`` (``router's patches: 0``) and passed top
  6e's (45,319).
- The GDS rule now fails on any error, on a warning about a via or about
  anything not found, and on a joined path, whatever the case of the text.
  It matches 11 lines of top 6's log, 180,110 of the misplaced ``.lyt``'s
  and none of the logs of lane 7, engine 5 and top 6e.

Top 6e is top 6's ``5_route.odb`` taken again through the eco stage with the
extraction in its own session, then ``flow/final.tcl`` and the GDS recipe,
in a scratch folder with 3 threads. Slack came out as in top 6 (-29.3 ps
setup at SS, -5.3 ps hold at FF). We ran the flow's KLayout deck on 12
windows of 10 um cut from each GDS: 10 on the top's own wiring (the inner
corner, the spine at 153, 167, 175, 210 and 240 um, the left column twice,
right of the engine twice) and one in a lane and one in the engine. Markers are
counted 0.5 um inside each window.

.. list-table::
   :header-rows: 1

   * - figure
     - top 6
     - top 6e
   * - router's patches in ``final.def``
     - 0
     - 45,319
   * - joined paths in ``6_gds.log``
     - 11
     - 0
   * - V1.M2.EN.2, 10 top windows
     - 2,199
     - 0
   * - M3.S.6 / M2.S.6
     - 384 / 67
     - 0 / 0
   * - V1.S.3 / M4.S.2
     - 3 / 4
     - 0 / 0
   * - M4.S.1 (router's markers at 168.7 um)
     - 2
     - 2
   * - M4.S.5 / M5.S.5
     - 280 / 82
     - 732 / 187
   * - lane and engine windows
     - no marker of these rules
     - unchanged

The patches raise M4.S.5 and M5.S.5, which are among the rules that stock
blocks break. ACTIVE.LUP.1 (16 in both) most likely comes from taps cut off
at the window edges, since sign-off did not report it for top 6.

The router's 63 markers
=======================

Top 6's route stops after pass 8 with 63 markers. All of them are in the
spine between x 157.5 and 185.6 um except one at 271.5 um, right of the
engine.

.. list-table::
   :header-rows: 1

   * - rule
     - markers
     - layers
   * - Short
     - 22
     - M2 18, M3 3, M4 1
   * - Lef58EolKeepOut
     - 18
     - M2 15, M3 3
   * - Metal Spacing
     - 14
     - M2 4, M3 7, M4 3
   * - Lef58SpacingEndOfLine
     - 5
     - M2
   * - Lef58CutSpacingTable
     - 4
     - V3

The 22 shorts join eight groups of nets. LVS reports 8 shorts and names
five of them, which are these groups (of the first it names VDD,
``_00872_``, ``_03958_`` and ``_07083_``).

.. list-table::
   :header-rows: 1

   * - nets
     - layers
   * - VDD, ``_00872_``, ``_03958_``, ``_07083_``, ``_12556_``, ``_15471_``,
       ``_15480_``, ``_15483_``, ``cw_data[44]``, ``net4301``, ``net4333``,
       ``net11740``, ``net11811``
     - M2, and M3 and M4 against VDD
   * - ``_00795_``, ``_00818_``, ``net2948``, ``net3185``
     - M2
   * - ``net3602``, ``net3831``
     - M2
   * - ``_15485_``, ``net3442``
     - M2
   * - ``cw_data[36]``, ``net2947``
     - M2
   * - ``net7215``, ``net12023``
     - M2
   * - ``net3253``, ``net4164``
     - M2
   * - ``_08046_``, ``_16013_``
     - M2

Every one of the 63 lies within 0.53 um of a supply strap pair, at x =
157.98 + 5.4k um (VSS) and 0.192 um to its right (VDD). There the grid joins
the M2 rails to the M5 straps with a stack of VIA23_1_3, VIA34_1_2 and
VIA45_1_2 on every rail, whose M3 pads are 90 nm wide and M4 pads 92 to 104
nm. Each strap pair thus closes about 0.3 um of M3 across the spine's height
and cuts the M4 track of every rail. The M3 and M4 shapes that the markers
name as VDD and VSS are these pads. The partitions have the same grid and
route clean, so the pads alone do not explain it. What sets x 150 to 200 um
apart is the load:

.. list-table::
   :header-rows: 1

   * - spine, x (um)
     - top cells (share of area)
     - partition pins below / above
     - M2 / M4 / M6 wire, share of track length
   * - 100 to 150
     - 429 (12%)
     - 164 / 215
     - 46 / 65 / 60%
   * - 150 to 200
     - 1,261 (29%)
     - 106 / 229
     - 54 / 79 / 73%
   * - 200 to 249
     - 1,145 (28%)
     - 70 / 206
     - 46 / 67 / 61%

Among the 1,261 cells are 205 scan flops: 96 of the merge's order queue,
49 ``cw_data`` and 24 ``ld_data`` registers. The markers stand at four of the
nine strap pairs in that span (157.98, 168.78, 179.58 and 184.98 um).
Passes 9 to 11 took them only from 63 to 61, so more passes are no cure.

For the next full route of the top we propose, in this order:

- ``flow/levels/mandolin_top_floorplan.tcl``: a placement blockage of at
  most 15% density over the spine from x 150 to 200 um, so that these
  registers and their buffers spread along the spine.
- ``flow/grid_top.tcl``: ``-max_columns 1`` on the M2 to M5 connection,
  which leaves a single cut and 18 nm pads, at the cost of some drop on
  the rails. It needs a new IR run of the top.

Neither has been tried. The flow now also moves the engine's ``ld_`` pins
to the upper half of its right edge, which takes 43 of the engine's 106 pins
at x 150 to 200 um out of the spine, and the ``ld_data`` registers with
them. The next route should be judged first with that change alone, and the
two proposals applied only where markers remain at the strap pairs. Its
global route should show whether the span's load falls before detailed
routing starts.

Not checked
===========

- Sign-off has not run on a repaired top. Top 6e was not written to
  ``build/mandolin_top``, and the router-rule check, DRC and LVS wait for
  the next run of the top through ``make top-final``.
- DRC ran on 12 windows of each GDS, not on sign-off's 266. Partition
  windows report markers in the partitions' own cells, which we did not
  count.
- The router's checker on ``5_route.odb`` ran without sign-off's gcell grid,
  so its 449 markers include some at tile edges.
- The two proposals for the spine need a new route of the top (about 80
  minutes in detailed routing).
