# Mandolin-SUE

Mandolin-SUE is a spectral crosstalk unmixing block for a hyperspectral
camera SoC. It takes raw 4x4 or 5x5 snapshot-mosaic pixels from the sensor
receiver on a 96-bit AXI4-Stream at `pix_clk`, multiplies every superpixel by
a correction matrix that is interpolated bilinearly per tile of eight
superpixels from a 6 x 4 grid, and returns 16 or 25 unsigned 16-bit bands per
superpixel on a 128-bit AXI4-Stream at `core_clk` (1.125 GHz). It is built in
ASAP7 as a top level with one coefficient engine partition and four unmixing
lane partitions, 28 SRAM macros in all, in an L-shaped outline of 500 x 250
um less its upper-right quarter. Both revisions ship: the base design and the
ECO revision (round half to even in the lane, a full-scale flag in
`m_axis_tuser[2]` at the top).

![routed top level](runs/mandolin_top_routed.png)

## Status

Release 1.0 (commit 2f0b809) is the signed-off release and the last layout
that has finished: one clean build gave SIGNOFF PASS at every level of both
revisions, with the release bars, and its figures are in the table below.
Its top still has one RTL fault: `s_axis_tready` stays high for up to three
`pix_clk` edges after either reset is asserted, so up to three beats are
taken and discarded (design review, Faults found after RTL freeze).

Release 1.0.1 is in progress at the head of `main`. It mends that fault in
both revisions, so that `s_axis_tready` falls at the assertion, and changes
the flow so that the hand-off rebuilds and signs off on any machine
(synthesis repeats exactly, the partitions' outlines are fixed figures,
every routing session keeps to the level's layers, the top's repair rounds
keep a free site beside their new cells, and a last repair round follows the
clock pin stage where timing still misses). Its netlists differ from release
1.0's, so none of release 1.0's layout figures stands for the head of `main`
until its clean build has signed off.

Its clean build is clean build 6 in `runs/releases.rst`: a fresh clone of
commit 66d84f3 on a new machine, with an empty build folder (clean builds 3
to 5, each on a machine that was replaced before the top finished, did not
reach the top's sign-off). The lane and the ECO lane repeated clean builds
3 to 5 to the byte and give SIGNOFF PASS, and the engine repeated clean
build 4's engine 11 and gives SIGNOFF PASS with its figures (below). The
top with the mend routed with no violation, and its first repair round
met DRT-1231 twice and was still routing when the build was stopped. Its
sign-off, the ECO top, the own checks and the release runs are still to
come.

## Targets

Release 1.0, clean build 2 at commit 2f0b809 (lane 11, engine 10, top 11, and
the ECO lane and ECO top on them; the engine's base run serves both
revisions).

| target | limit | lane | engine | top | ECO lane | ECO top |
|---|---|---|---|---|---|---|
| `signoff run`, `--release` | SIGNOFF PASS | **PASS**, **PASS** | **PASS**, **PASS** | **PASS**, **PASS** | **PASS**, **PASS** | **PASS**, **PASS** |
| setup at SS / hold at FF, extracted | at least 0 | +38.3 / +8.0 ps | +28.1 / +0.3 ps | +12.0 / +4.1 ps | +40.7 / +8.0 ps | +5.4 / +3.9 ps |
| static IR drop, VDD / VSS | 1.0% in a partition, 2.0% at the top, 3% in all | 0.74% / 0.74% | 0.51% / 0.56% | 1.79% / 1.72% | 0.74% / 0.74% | 1.79% / 1.72% |
| port skew of `core_clk`, clock pin slew at TT | at most 44.4 ps, 60 ps | 11.0 ps, 22.9 ps | 37.9 ps, 52.1 ps | 30.5 ps, 44.2 ps | pass | 30.5 ps, 44.7 ps |
| router's rules, DRC, LVS | clean | pass | pass | pass | pass | pass |
| cells at synthesis, cells changed by the ECO | 46,000 / 38,000 / 22,000; ECO lane 200, ECO top 100 | 15,385 | 25,971 | 17,910 own | 2 added, 1 removed | 55 added, 1 removed |
| bench: superpixel cycles, latency; matrix cycles; pixel rate, stall beats | 63, 71; 125; 1,600 Mpixel/s, 0 | 63, 70 | 89 | 1,600, 0 | 63, 70 | |
| coverage, lines and branches | at least 90% | 100%, 100% | 100%, 100% | 100%, 100% | | |
| mutants caught, all and control | at least 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | 30 of 30, 19 of 20 | 29 of 30, 17 of 20 | 10 of 10 of the changed logic | 29 of 30, 17 of 20 |
| power on the sustained workload | | 29.6 mW | 75.3 mW | 242.5 mW in all | 29.6 mW | 242.5 mW in all |
| own checks: scan shift, four-state, SLVT share, utilization and channels, IR split, clock-path slew, flat timing | pass | pass | pass | pass (flat: +12.0 / +1.7 ps) | pass | pass (flat: +3.6 / +1.7 ps) |
| own check: clock skew at SS | 44.4 ps (60 ps when judged) | 25.7 ps | 144.5 ps, miss | 179.7 ps, miss | | |

Release 1.0.1 so far: lane 12 and the ECO lane on it, built in clean build 3
at commit 6d03277 and again, byte-identical, in clean builds 4, 5 and 6 on
three other machines, and engine 11, built in clean build 4 at commit
2e925ad and again in clean build 6 at commit 66d84f3 with the same figures
(the top and the ECO top have not signed off yet):

| target | limit | lane 12 | ECO lane on lane 12 | engine 11 |
|---|---|---|---|---|
| `signoff run` in full | SIGNOFF PASS | **PASS** (27 passed) | **PASS** (28 passed) | **PASS** (27 passed) |
| setup at SS / hold at FF, extracted | at least 0 | +42.8 / +6.8 ps | +41.1 / +5.9 ps | +10.9 / +8.1 ps |
| static IR drop, VDD / VSS | 1.0% | 0.74% | 0.74% | 0.49% / 0.50% |
| port skew of `core_clk`, clock pin slew at TT | at most 44.4 ps, 60 ps | | | 36.7 ps, 43.3 ps |
| cells at synthesis, cells changed by the ECO | 46,000 / 38,000; 200 | 15,708 | 2 added, 1 removed, 0 moved | 25,942 |
| cell area, wire length, power | | 2,569.0 um2, 90,312 um, 29.58 mW | 2,569.1 um2, 90,362 um, 29.58 mW | 4,257.7 um2, 232,858 um, 75.59 mW |

Later bench work, run on the RTL at the head of `main` but not in a full
build: the engine's and the top's benches catch 30 of 30 and 20 of 20
(engine) and 29 of 30 and 19 of 20 (top) in `signoff run --only
bench,mutants`, and both the lane and the top bench count the matrix macros'
reads against the specification (verification notes, Mutants and coverage).

Figures that rest on the SRAM and register file macros are estimates,
because those have a typical view only. Each run is named in the run table
(`runs/README.rst`), and the history of each release is in `runs/releases.rst`.

## Closed and open

Closed in release 1.0.1 (changes at the head of `main`, record in
`runs/releases.rst`):
- Synthesis repeats exactly. `splitnets` made its wires in address order, so
  the lane's netlist changed from run to run (the engine's happened not to);
  synthesis now sorts the design after it. Four runs of the lane in four
  fresh clones gave one netlist.
- The partitions' outlines are fixed figures (lane 52.704 x 123.66 um,
  engine 213.84 x 111.78 um), derived in the specification (RTL freeze), and
  the floorplan stops if a netlist would need the utilization more than half
  a point from the plan.
- Every routing session sets the level's routing layers (M2 to M6 in a
  partition, M2 to M7 at the top), the ECO rounds too, which had none and
  once put a lane net on M7. The ECO stage ends with a check that fails on
  any signal wire above the level's top layer.
- The clock skew limit is derived in the specification (Clocking) from the
  hold margin of the shortest register-to-register path: 44.4 ps at SS, 25.4
  ps at TT, 17.4 ps at FF, in place of a flat 60 ps.
- `s_axis_tready` is low from the assertion of either reset (it was the
  FIFO's ready, which cleared three `pix_clk` edges later). The top bench
  asserts each reset alone at ten phases of `pix_clk` under full-rate
  offers and fails on any handshake; release 1.0's RTL fails it. The
  top's layout with the mend has not signed off yet (see Open).
- The clock pin stage puts a register that hangs on an upper net of the
  tree onto a leaf buffer of that net, where it had moved that net's
  driver, and a stage after it repairs the last violations with a setup
  margin.
- The specification states when the matrix macros are read, and the lane and
  top benches count the reads, which catches lane 2's held-on read enable,
  a survivor of release 1.0.

Open:
- Release 1.0.1 has not signed off: its clean build is running (see
  Status). The top and the ECO top with the mended `s_axis_tready`, the own
  checks and the release runs are still to come. Until they pass, release
  1.0 is the last finished layout, and it takes and discards beats after a
  reset.
- The ECO top's `[frozen]` table names `_27301_`, the tie cell that the
  netlist patch disconnects when it is derived on the new top's global route
  netlist. The ECO top's stage has not yet run on the new top, so the cells
  that it removes there are not yet seen.
- The top's repair rounds still meet DRT-1231 with a free site beside each
  new cell. The first round of clean build 6 met it at a merge slot flop's
  scan enable and, after the recovery's restart, at the scan inputs of a
  decoder and a FIFO flop. Each restart routes all 3,225 of the round's nets
  again from the first pass, and the round had not ended after 100 minutes.
  This is the cause to mend before the top can finish.
- The engine's layout does not always repeat, even on one machine: two
  runs of its clock tree stage from the same placed database differed in
  the orientation of two hold buffers after `optimize_mirroring`, and every
  later stage differs from there (clean build 5). Clean builds 4 and 6, on
  two machines, gave the same database. Why the mirroring differs is not
  known.
- The own clock skew check fails at the engine and the top (release 1.0:
  144.5 ps and 179.7 ps at SS). Sign-off's own clock checks pass.
- Two mutants survive the top bench (the gatherer's group flags) and one the
  lane bench (a band buffer entry clocked on the falling edge), each argued
  in the verification notes (Survivors).
- The ECO top's worst setup path in release 1.0, `m_axis_tready` to the
  merge's output clock gate, has 5.4 ps of slack.

Every miss stands in `signoff/pending` with its figure and cause.

## Repeatability

Synthesis repeats exactly: every level's netlist has come out the same in
every clone on four machines. The lane's layout has repeated to the byte
through its final database in clean builds 3 to 6, on four machines, with
the same sign-off figures. The engine's has not always: its clock tree
stage gave the same database in clean builds 4 and 6 on two machines, and
every later stage and the sign-off figures repeated with it (engine 11),
while two runs in clean build 5 on one machine, from the same placed
database at the same thread count (5), differed in the orientation of two
hold buffers after `optimize_mirroring` (`runs/releases.rst`). The thread
counts are fixed per level in the Makefile (lane and engine 5, top 12).
Until the cause is found, the figures that rest on the engine's and the
top's placement and routing (slack, wire length, power, IR drop) can move
from build to build: the engine's signed-off setup slack was +10.9 ps in
clean builds 4 and 6 and +8.8 ps in clean build 5.

## Tools

The project needs the tools of this machine: Yosys (with `read_slang`),
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with
NumPy, GNU make, the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`,
and the `signoff` command, which is the project's sign-off. Only a
`signoff run` that ends in SIGNOFF PASS counts as signed off.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: model checks, vectors, `signoff` function checks at every level with coverage and mutants, the lane's flow through global placement with its own checks, and `signoff --early` at every level |
| `make lane-final`, `make engine-final`, `make top-final` | one level from synthesis to `final.odb` and `final.gds`, one checkpoint per stage under `build/LEVEL/` |
| `make handoff` | both revisions' hand-off folders (database, GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode) under `build/handoff/` |
| `make -k -j 4 signoff` | both revisions from a clean checkout to GDS, `signoff run --record` at every level (logs in `build/signoff_logs/`) and the own checks; it takes hours |
| `make own-checks`, `make flat-timing` | scan shift, four-state, SLVT share, utilization and channels, clock skew, IR split, clock-path slew; flat timing of the top in every mode and corner |
| `signoff run signoff/LEVEL.toml` | the sign-off of one level, from the project's root |

`build/` may be a link to a cache folder. Every result rebuilds from the
committed files. The folders are `doc/` (specification, interface,
integration notes, design review, verification), `rtl/`, `models/`,
`model/` (the reference model), `tests/`, `tb/`, `constraints/`, `flow/`,
`eco/`, `signoff/` and `runs/`.
