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
specification, Floorplan). In the base revision, the lane, the engine and the
top each give SIGNOFF PASS. In the ECO revision, the ECO lane gives SIGNOFF
PASS, and the ECO top has no routed database that signs off yet. Release 1.0
is not declared: the first `make signoff` from a clean checkout (clean build
1, `runs/clean_build.rst`) has signed off lane 9, engine 9 and the ECO lane
on lane 9, and had not finished the top when these figures were written.
Figures that rest on the SRAM and register file macros are estimates, because
those have a typical view only. Each figure names its run in `runs/README.rst`.

Base revision: lane 8, engine 8 and top 9.

| target | limit | lane | engine | top |
|---|---|---|---|---|
| `signoff run` in full | SIGNOFF PASS | **PASS** (lane 8) | **PASS** (engine 8) | **PASS** (top 9) |
| cells at synthesis | 46,000 / 38,000 / 22,000 | 15,385 | 25,971 | 17,923 own |
| superpixel cycles, latency (bench) | at most 63, at most 71 | 63, 70 | | |
| matrix cycles (bench) | at most 125 | | 89 | |
| pixel rate, stall beats (bench) | at least 1600 Mpixel/s, 0 | | | 1600, 0 |
| coverage, lines and branches | at least 90% | 100%, 100% | 100%, 100% | 100%, 100% |
| mutants caught, all and control | | 97%, 100% | 100%, 95% | 97%, 85% |
| setup / hold slack, extracted | at least 0 at SS and FF | +13.8 / +8.4 ps | +28.1 / +0.3 ps | +11.8 / +7.8 ps |
| clock pin slew at TT | at most 60 ps | 21.0 ps | 52.1 ps | 45.1 ps |
| static IR drop | partitions 1.0%, top 2.0%, 3% in all | 0.74% | 0.56% | 1.79% VDD, 1.72% VSS; IR split pass |
| router's rules, DRC, LVS | clean | pass | pass | pass |
| clock skew, own check | at most 60 ps | 44.8 ps at SS | 144.5 ps at SS (miss) | 92.5 ps at SS (miss) |
| scan chains | at most 1,000 flops each | 4, pass | 4, pass | 27 chains, 19,130 flops, the top's own 939 to 941 and 854 to 855 |
| SLVT share, own check | at most 32% | 0% | 0.03% | 0.0% |
| flat timing, own check | every mode and corner | | | pass: setup +15.2 ps at SS, hold +1.6 ps at FF |

ECO revision: the ECO lane on lane 8, the base engine (engine 8, whose base
run serves both revisions) and the ECO top on top 9.

| target | limit | ECO lane | ECO top |
|---|---|---|---|
| `signoff run` in full | SIGNOFF PASS | **PASS** | not run: its routing on top 9 has not converged (`runs/eco_top_fullscale.rst`) |
| cells added / moved | lane 200, top 100 | 2 / 0 (1 removed) | 53 / 0 (1 removed) at the stage on top 9 |
| setup / hold slack, extracted | at least 0 | +13.4 / +6.7 ps | |
| static IR drop | 1.0% | 0.74% | |
| DRC, LVS, router's rules | clean | pass | |
| superpixel cycles, latency | at most 63, at most 71 | 63, 70 | |
| mutants of the changed logic | every one caught | 10 of 10 | |

The lane's figures come from lane 8 (the flow of commit 562dd7f). The
engine's come from engine 8: engine 6's detailed route through the repair
stage of commit fefeff2. The top's come from top 9: top 7's detailed route
through the repair stage of commits fefeff2 and f9685b2, in two rounds, on
lane 8 and engine 8. Make's earlier stages were pinned with `-o` for engine 8
and top 9 (`runs/partition_closure.rst`, `runs/top_closure.rst`). The ECO
lane's figures come from the ECO lane on lane 8 (commit 3d9ab55,
`runs/eco_lane_rounding.rst`).

Closed:
- SIGNOFF PASS at every level of the base revision: lane 8, engine 8 and
  top 9, the top with the levels check on the partitions' own PASS runs of
  the same GDS.
- Flat timing of top 9 with lane 8 and engine 8 passes in every mode and
  corner, and scan shift passes through all 27 chains (19,130 flops).
- The engine's clock pin slew (66.1 ps on 8 pins in engine 6, 52.1 ps in
  engine 8): the repair stage moves registers more than 20 um from their leaf
  buffer to a sibling leaf on the same parent net (`flow/clock_leaves.tcl`).
- The top's hold (-20.4 ps at FF in top 7) and slew (22 pins): the repair
  stage on extracted parasitics now runs at the top. It routes again the
  nets of cells that abut a changed cell, and recovers from DRT-1231
  (`flow/eco_droute.tcl`). It sizes buffers and inverters up where their
  extracted slew is over the limit less 10% (`flow/slew_sizing.tcl`), and
  runs in two rounds at the top.
- The top's layout rules, IR drop (1.79% / 1.72%), setup, clocks and port
  buffers, as in top 7 (`runs/top_closure.rst`).
- The ECO lane (lane rounding on lane 8) gives SIGNOFF PASS: 2 cells added,
  1 removed, 0 moved. Its scan shift, four-state, vector and mutant checks
  pass (10 of 10 mutants of the changed logic caught).
- `signoff run --release` gives SIGNOFF PASS on lane 8 and engine 8, and on
  clean build 1's lane 9, engine 9 and ECO lane (`runs/release_checks.rst`).
  On top 9 it was ended by the out-of-memory killer after 1,286 s, with every
  check it had finished passing. It has not run on a top that finished
  clean build 1 or on the ECO top.
- Clean build 1, `make -k -j 4 signoff` from a clean checkout at commit
  4aedb3d (started at e7f742b; `runs/clean_build.rst`), signed off lane 9
  (setup +30.4 ps, hold +7.1 ps, IR 0.83%), engine 9 (the same figures as
  engine 8) and the ECO lane on lane 9 (2 added, 1 removed, 0 moved). Its top
  routed to 0 markers and was in the repair stage when these figures were
  written.
- The hand-off tables in `doc/integration.rst` come from top 9
  (`make pin-tables`, checked by `make pin-tables-check`).

Open:
- The project's own clock skew check fails at two levels. Sign-off's own
  clock checks pass at both.
  - The engine reads 144.5 ps at SS against 60. The macros are clocked one
    buffer below an ungated leaf, and the registers spread 98.2 ps.
  - The top reads 92.5 ps at SS. Its own registers spread 87.2 ps, from the
    merge's gated slots to the register tree.
  - Three attempts each are listed in `signoff/pending`.
- The ECO top has not signed off. The compare's inputs are the QN nets of
  the 128 output registers, which stand in the column of output ports at x 1
  to 4 um, among the ports' buffers and wires. The routing there has not
  converged (`runs/eco_top_fullscale.rst`):
  - rounds with held wiring leave corner-spacing markers against held wires
    (19, 12, 15 on top 9; 40, 26, 24, 28 with the new cells moved out of the
    column);
  - routing on the whole database stayed at 287 markers with the new cells
    in the column, and at 227 with them moved out. Both had restarted after
    DRT-1231 in the same session (`runs/clean_build.rst`).
- Clean build 1 has not finished. Its top's first repair round ended at
  1,364 router markers after the DRT-1231 recovery had started the route
  again in the same session, which every stalled route here shares
  (`runs/clean_build.rst`). The second round, in a session of its own,
  routed to 0 with setup +24.7 ps and hold +4.5 ps. The top's run, the ECO
  top and the own checks were still to come.
  Engine 8 and top 9 were built from earlier stages with `make -o`.
- Five control mutants survive (one engine, four top). Each is argued in the
  verification notes: four give the same port trace in every run, and one
  moves only cycle timing that the specification leaves open.

Every miss of a level that `signoff run` has judged stands in
`signoff/pending` with its figure and cause. The ECO top has no database to
judge yet.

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
