# Mandolin-SUE

Mandolin-SUE is a spectral crosstalk unmixing block for a hyperspectral
camera SoC. It takes raw 4x4 or 5x5 snapshot-mosaic pixels from the sensor
receiver on a 96-bit AXI4-Stream at `pix_clk`, multiplies every superpixel by
a correction matrix that is interpolated bilinearly per tile of eight
superpixels from a 6 x 4 grid, and returns 16 or 25 unsigned 16-bit bands per
superpixel on a 128-bit AXI4-Stream at `core_clk` (1.125 GHz). It is built in
ASAP7 as a top level with one coefficient engine partition and four unmixing
lane partitions, 28 SRAM macros in all.

![routed top level](runs/mandolin_top_routed.png)

## Status

The RTL is frozen at commit 2a9a453, with one later change for scan (a fifth
`core_clk` chain at the top, design review F1), and the outline is final: an
L of 500 x 250 um less its upper-right 250 x 125 um quarter, 93,750 um2 (the
specification, Floorplan). Release 1.0 is not declared (see Open).

The base revision's figures below come from clean build 2
(`runs/clean_build.rst`), a `make -k -j 4 signoff` in a fresh clone with an
empty build folder. It started at commit 19e1bfb, was stopped twice and
resumed in the same folder, and its last make ran at commit f3d335c. That
make recomputed the hash of every stage's inputs. Between the two commits
only the clock pin stage and its Makefile rule changed, so make redid the
three clock pin stages and everything after them. Every level of the base
revision gives SIGNOFF PASS there. The ECO top's stage then failed its own
route check, so make did not reach the ECO top's sign-off or the own checks,
and the own checks of the base revision were run by hand in the build's
folder (`make own-checks flat-timing SCAN_STAGE=final`). The stage is fixed
in commit 2f0b809, and clean build 2 goes on at that commit. Each figure's run
is named in `runs/README.rst`. Figures that rest on the SRAM and register
file macros are estimates, because those have a typical view only.

Base revision: lane 11, engine 10 and top 11 (clean build 2, commit f3d335c).

| target | limit | lane | engine | top |
|---|---|---|---|---|
| `signoff run` in full | SIGNOFF PASS | **PASS** (lane 11) | **PASS** (engine 10) | **PASS** (top 11) |
| cells at synthesis | 46,000 / 38,000 / 22,000 | 15,385 | 25,971 | 17,910 own |
| superpixel cycles, latency (bench) | at most 63, at most 71 | 63, 70 | | |
| matrix cycles (bench) | at most 125 | | 89 | |
| pixel rate, stall beats (bench) | at least 1600 Mpixel/s, 0 | | | 1600, 0 |
| coverage, lines and branches | at least 90% | 100%, 100% | 100%, 100% | 100%, 100% |
| mutants caught, all and control | at least 85%, 70% | 29 of 30, 20 of 20 | 30 of 30, 19 of 20 | 29 of 30, 17 of 20 |
| setup / hold slack, extracted | at least 0 at SS and FF | +38.3 / +8.0 ps | +28.1 / +0.3 ps | +12.0 / +4.1 ps |
| clock pin slew at TT | at most 60 ps | 22.9 ps | 52.1 ps | 44.2 ps |
| port skew of `core_clk`, worst corner | at most 44.4 ps | 11.0 ps (FF) | 37.9 ps (SS) | 30.5 ps (SS) |
| static IR drop, VDD / VSS | partitions 1.0%, top 2.0%, 3% in all | 0.74% / 0.74% | 0.51% / 0.56% | 1.79% / 1.72% |
| router's rules, DRC, LVS | clean | pass | pass | pass |
| power on the sustained workload | | 29.6 mW | 75.3 mW | 242.5 mW in all |
| clock skew, own check | at most 60 ps | pass | 144.5 ps at SS (miss) | 179.7 ps at SS (miss) |
| scan chains, own check | at most 1,000 flops each | 4 chains, 2,407 flops, pass | 4 chains, 3,090 flops, pass | 27 chains, 19,130 flops, pass |
| four-state after reset, own check | no unknown control output | pass | pass | pass |
| SLVT share, own check | at most 32% | 0.0% | 0.1% | 0.0% |
| utilization at the start, channels, own check | lane 46%, engine 52%, channels at most 12 um | 46.00% | 51.99% | widest channel 11.84 um |
| IR split, own check | partitions 1.0%, top 2.0% | pass | pass | pass |
| flat timing, own check | every mode and corner | | | pass: setup +12.0 ps at SS, hold +1.7 ps at FF |

ECO revision: the ECO lane on lane 11 (clean build 2), the base engine
(engine 10, whose base run serves both revisions) and the ECO top. Clean
build 2's ECO top on top 11 has not passed its stage (see Open), so the ECO
top's column gives the last ECO top that passed, on top 10 of clean build 1
(commit 69088a3), whose ECO lane was on lane 9.

| target | limit | ECO lane on lane 11 | ECO top on top 10 |
|---|---|---|---|
| `signoff run` in full | SIGNOFF PASS | **PASS** | **PASS** |
| cells added / moved | lane 200, top 100 | 2 / 0 (1 removed) | 53 / 0 (1 removed) |
| setup / hold slack, extracted | at least 0 | +40.7 / +8.0 ps | +23.2 / +2.6 ps |
| static IR drop, VDD / VSS | 1.0% / 2.0% | 0.74% / 0.74% | 1.79% / 1.72% |
| DRC, LVS, router's rules | clean | pass | pass |
| superpixel cycles, latency | at most 63, at most 71 | 63, 70 | |
| mutants of the changed logic | every one caught | 10 of 10 | |
| scan shift, four-state, flat timing, own checks | pass | scan shift (4 chains, 2,407 flops), four-state pass, by hand | scan shift (27 chains, 19,131 flops), four-state, flat timing pass |

Closed:
- SIGNOFF PASS at every level of the base revision in clean build 2:
  lane 11, engine 10 and top 11, the top with the levels check on the
  partitions' own PASS runs of the same GDS. Clean build 1 (lane 9, engine 9
  and top 10) had passed at every level of both revisions.
- The ECO lane on lane 11 gives SIGNOFF PASS in clean build 2 at commits
  f3d335c and 2f0b809 (2 cells added, 1 removed, 0 moved), and its own
  checks pass: 10 of 10 mutants of
  the changed logic caught, scan shift and four-state (run by hand, see
  Status). The ECO top gives SIGNOFF PASS on top 10 of clean build 1.
- `signoff run --release` gives SIGNOFF PASS on clean build 2's lane 11,
  engine 10, top 11 and the ECO lane on lane 11, and gave it on every level
  of both revisions of clean build 1 (`runs/release_checks.rst`).
- Top 11's port skew. At commit 19e1bfb top 11 failed sign-off's `clocks`
  check at 47.0 ps at TT and 50.8 ps at FF against 44.4 ps, on the merge
  slot registers that ended scan chain 21 and began chain 22. The chains are
  cut along the placement snake before the tree exists, and the cut had
  fallen among slot registers on a late gated clock. The clock pin stage now
  trades a chain end that lies far from the mean clock arrival for a flop of
  its chain near it, and fails on any end outside the window (commit
  f3d335c). Top 11 then read 30.5 ps at its worst corner.
- The own checks of the base revision in clean build 2 pass except clock
  skew (see Open): scan shift through every chain at every level, the
  four-state check, SLVT share, utilization and channels, the IR split, and
  flat timing of top 11 with lane 11 and engine 10 in every mode and corner
  (setup +12.0 ps at SS, hold +1.7 ps at FF).
- The top's clock pin slew: top 10's first run failed at 69.0 ps at TT on 12
  registers of a gated branch whose leaf buffer stood 25 to 60 um from them.
  The clock pin stage (`flow/clock_pins.tcl`) moves such a leaf to its sinks
  and repairs the hold that the move costs, and fails on any clock pin over
  60 ps. Top 11 reads 44.2 ps.
- Synthesis repeats. With `read_slang`'s parallel parsing, four runs of
  the lane's synthesis on the same inputs gave four netlists, so each build
  placed the lane differently. It parses on one thread since commit 19e1bfb,
  and two runs of each level give the same netlist (`runs/clean_build.rst`).
- The repair stage's report of clock pin slew listed nothing, even where a
  pin was over the limit. The installed OpenSTA judges no limit set with
  `set_max_transition -clock_path` (none listed at 15 ps on lane 9), so the
  report is taken out in commit 1c92a84, and the clock pin stage's check is
  the flow's measure (`runs/clock_views.rst`).
- The engine's clock pin slew (66.1 ps in engine 6): the repair stage moves
  registers more than 20 um from their leaf buffer to a sibling leaf on the
  same parent net (`flow/clock_leaves.tcl`).
- The top's hold and slew: the repair stage on extracted parasitics runs at
  the top in two rounds, routes again the nets of cells that abut a changed
  cell, and sizes up buffers whose extracted slew is over the limit less 10%.
- The ECO top's list of allowed changes names the register that follows the
  new flop in scan chain 23, and the ECO stage takes that place in every
  build (`ECO_SCAN_BEFORE_top_fullscale` in `eco/eco.mk`, commit 88e2e59).
  On top 9 the list had named another register, and the ECO top's first run
  on top 10 failed `frozen` alone.
- The ECO top's routing: the new cells start 6 um or more from the ports,
  and a route that meets DRT-1231 goes on in a new session
  (`runs/eco_top_fullscale.rst`).
- The hand-off views of clean build 2 are the first that make writes with
  both clock tree paths from `report_clock_latency` (commit 1c92a84): the
  top's `core_clk` insertion reads 260.4 to 499.6 ps at SS with the
  partitions' internal latency in. Clean build 1's views had given 139.0 ps
  for the longest path (`runs/clock_views.rst`).
- The hand-off tables in `doc/integration.rst` come from top 11, lane 11 and
  engine 10 (`make pin-tables`, checked by `make pin-tables-check`). The pin,
  scan and supply tables are the same as top 10's.

Open:
- Release 1.0. Clean build 2's ECO top stage stopped on its own route check:
  the round on the whole database ended with the router at 0 violations,
  and the check that follows in a new session found 3 end-of-line markers
  on M3 on a short jog of one routed net (`_01816_`, which the ECO's new OR
  tree reads), beside no held net, so the stage had no net to add and
  failed. A route of that database in a new session, on a scratch copy,
  left the same 3 markers. The base, which passes sign-off, shows the same
  kind on one net alone 3 times in the stage's box, so the check no longer
  counts such markers (commit 2f0b809), and sign-off's routing and DRC
  checks judge them. Make was resumed in clean build 2's folder at that
  commit. It redoes both ECO stages, and the ECO top's sign-off and release
  run and make's own checks are left to run.
- The project's own clock skew check fails at two levels. Sign-off's own
  clock checks, port skew among them, pass at both.
  - The engine reads 144.5 ps at SS against 60 (engines 8 to 10). The
    macros are clocked one buffer below an ungated leaf, and the registers
    spread 98.2 ps.
  - Top 11 reads 179.7 ps at SS (top 10: 125.2, top 9: 92.5). Its own
    registers spread 93.4 ps, from the merge's gated slots to the register
    tree, and an SRAM is clocked at 296.3 ps, 86 ps before the earliest
    register.
  - Three attempts each are listed in `signoff/pending`.
- Six mutants survive the benches: one of the lane's, one control mutant of
  the engine's, and four of the top's, three of them control mutants. Each
  is argued in the verification notes. Four give the same port trace in
  every run, one moves only cycle timing that the specification leaves
  open, and the lane's (a band buffer entry clocked on the falling edge)
  would need a write to a full entry, which the band reservation prevents.

Every miss of a level that `signoff run` has judged stands in
`signoff/pending` with its figure and cause.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (the plan, with floorplan and clocking), interface, design review table, verification plan |
| `rtl/` | SystemVerilog: `common/` (package, wrappers), `lane/`, `engine/`, `top/` |
| `models/` | behavioural models of the two macros |
| `model/` | bit-accurate reference model (Python) |
| `tests/` | vector generators, the model's own checks, generated vectors in `tests/cases/` |
| `tb/` | self-checking testbenches of the lane, the engine and the top |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and per-level settings |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `runs/` | run table, run records and layout pictures |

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
| `make cases` | regenerates the vectors from the reference model |
| `make lane-place`, `make engine-place`, `make top-place` | each level through placement, one checkpoint per stage under `build/LEVEL/` |
| `make lane-final`, `make engine-final`, `make top-final` | a level on through clock tree, global route, detailed route, the repair stage on extracted parasitics and the clock pin slew stage to `final.odb` and `final.gds` |
| `make handoff` | every level's hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) under `build/LEVEL/handoff/` |
| `make -k -j 4 signoff` | both revisions from a clean checkout to GDS, `signoff run --record` at every level as soon as that level is built (logs in `build/signoff_logs/`), and the own checks below; it takes many hours |
| `make own-checks` | scan shift through every chain, the four-state check after reset, SLVT share, utilization and channels, clock skew and insertion, IR drop split, clock-path slew limits |
| `make flat-timing` | flat timing of the top with every partition's netlist and parasitics, every mode and corner |
| `signoff run signoff/LEVEL.toml` | the sign-off of one level, from the project's root |

`build/` may be a link to a cache folder. Every result rebuilds from the
committed files.
