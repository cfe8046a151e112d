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
specification, Floorplan). Clean build 1 (`runs/clean_build.rst`) is the
first `make -k -j 4 signoff` from a clean checkout. It started at commit
e7f742b and was resumed at later commits, each time with make redoing the
stages whose inputs had changed. Its last make ran at commit 69088a3, and
every figure below comes from that build unless a row says otherwise. Each
level of both revisions gives SIGNOFF PASS there: lane, engine and top in the
base revision, and the ECO lane and ECO top in the ECO revision, whose engine
is the base engine. The ECO top's passing run came after its configuration's
list of allowed changes was corrected (see Closed). Release 1.0 is not
declared (see Open). Clean build 2, a `make -k -j 4 signoff` from a clean
checkout of commit 19e1bfb, has not finished. Its lane 11, engine 10 and ECO
lane give SIGNOFF PASS. Its top 11 failed sign-off's `clocks` check on
two scan chain ends (port skew, below), the clock pin stage gained the fix
(commit f3d335c), and the build was resumed at that commit, which changes
only the top's stages from the clock pin stage on (`runs/clean_build.rst`). Figures
that rest on the SRAM and register file macros are estimates, because those
have a typical view only. Each figure names its run in `runs/README.rst`.

Base revision: lane 9, engine 9 and top 10 (clean build 1).

| target | limit | lane | engine | top |
|---|---|---|---|---|
| `signoff run` in full | SIGNOFF PASS | **PASS** (lane 9) | **PASS** (engine 9) | **PASS** (top 10) |
| cells at synthesis | 46,000 / 38,000 / 22,000 | 15,385 | 25,971 | 17,910 own |
| superpixel cycles, latency (bench) | at most 63, at most 71 | 63, 70 | | |
| matrix cycles (bench) | at most 125 | | 89 | |
| pixel rate, stall beats (bench) | at least 1600 Mpixel/s, 0 | | | 1600, 0 |
| coverage, lines and branches | at least 90% | 100%, 100% | 100%, 100% | 100%, 100% |
| mutants caught, all and control | | 97%, 100% | 100%, 95% | 97%, 85% |
| setup / hold slack, extracted | at least 0 at SS and FF | +30.4 / +7.1 ps | +28.1 / +0.3 ps | +27.4 / +2.9 ps |
| clock pin slew at TT | at most 60 ps | 22.9 ps | 52.1 ps | 37.0 ps |
| static IR drop, VDD / VSS | partitions 1.0%, top 2.0%, 3% in all | 0.74% / 0.83% | 0.51% / 0.56% | 1.79% / 1.72%; IR split pass |
| router's rules, DRC, LVS | clean | pass | pass | pass |
| clock skew, own check | at most 60 ps | pass | 144.5 ps at SS (miss) | 125.2 ps at SS (miss) |
| scan chains | at most 1,000 flops each | 4, pass | 4, pass | 27 chains, 19,130 flops, pass |
| SLVT share, own check | at most 32% | 0.0% | 0.1% | 0.0% |
| utilization and channels, own check | | pass | pass | pass, widest channel 11.84 um |
| flat timing, own check | every mode and corner | | | pass: setup +26.4 ps at SS, hold +1.8 ps at FF |

The mutant figures come from the function runs at the same RTL and benches
(`runs/README.rst`); clean build 1's runs passed the mutants check at every
level.

ECO revision: the ECO lane on lane 9, the base engine (engine 9, whose base
run serves both revisions) and the ECO top on top 10.

| target | limit | ECO lane | ECO top |
|---|---|---|---|
| `signoff run` in full | SIGNOFF PASS | **PASS** | **PASS**, with the corrected list of allowed changes |
| cells added / moved | lane 200, top 100 | 2 / 0 (1 removed) | 53 / 0 (1 removed) |
| setup / hold slack, extracted | at least 0 | +30.4 / +7.1 ps | +23.2 / +2.6 ps |
| static IR drop, VDD / VSS | 1.0% / 2.0% | 0.74% / 0.83% | 1.79% / 1.72% |
| DRC, LVS, router's rules | clean | pass | pass |
| superpixel cycles, latency | at most 63, at most 71 | 63, 70 | |
| mutants of the changed logic | every one caught | 10 of 10 | |
| scan shift, four-state, flat timing, own checks | pass | scan shift, four-state pass | scan shift (27 chains, 19,131 flops), four-state, flat timing pass |

Closed:
- SIGNOFF PASS at every level of the base revision in clean build 1:
  lane 9, engine 9 and top 10, the top with the levels check on the
  partitions' own PASS runs of the same GDS. Lane 8, engine 8 and top 9,
  built earlier with parts of make pinned, had passed too.
- Flat timing of top 10 with lane 9 and engine 9 passes in every mode and
  corner, and scan shift passes through all 27 chains (19,130 flops). The
  four-state check, SLVT share, utilization and channels and the IR split
  pass at every level.
- The top's clock pin slew: top 10's first run failed at 69.0 ps at TT on 12
  registers of a gated branch whose leaf buffer stood 25 to 60 um from them.
  A new stage after the repair stage (`flow/clock_pins.tcl`) moves such a
  leaf to its sinks and repairs the hold that the move costs, and fails on
  any clock pin over 60 ps. Top 10 then read 37.0 ps.
- Synthesis repeats. With `read_slang`'s parallel parsing, four runs of
  the lane's synthesis on the same inputs gave four netlists, so each build
  placed the lane differently. It now parses on one thread (commit 19e1bfb),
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
- The ECO top gives SIGNOFF PASS on top 10 (29 checks). Its first run
  failed only `frozen`, because the configuration's list of allowed changes
  named the register that follows the new flop in scan chain 23 on top 9
  (`u_merge.skid_flags[2]`), while on top 10 the ECO stage had put the flop
  ahead of `u_merge.g_lane[0].u_lane.read_beat[1]`. The list names that
  register now, and the ECO stage takes that place in every build
  (`ECO_SCAN_BEFORE_top_fullscale` in `eco/eco.mk`, commit 88e2e59).
- The ECO top's routing: with the new cells 6 um or more from the ports and
  a new session after DRT-1231, its round on the whole database routed to 0
  markers, twice on top 10 (`runs/eco_top_fullscale.rst`).
- `signoff run --release` gives SIGNOFF PASS on lane 8, engine 8, and clean
  build 1's lane 9, engine 9, ECO lane, top 10 and ECO top, so every level
  of both revisions of clean build 1 passes with the release bars
  (`runs/release_checks.rst`).
- The hand-off tables in `doc/integration.rst` come from top 10, lane 9 and
  engine 9 (`make pin-tables`, checked by `make pin-tables-check`). The pin,
  scan and supply tables are the same as top 9's.

Open:
- The project's own clock skew check fails at two levels. Sign-off's own
  clock checks pass at both.
  - The engine reads 144.5 ps at SS against 60. The macros are clocked one
    buffer below an ungated leaf, and the registers spread 98.2 ps.
  - Top 10 reads 125.2 ps at SS (top 9: 92.5). Its own registers spread
    93.1 ps, from the merge's gated slots to the register tree, and an SRAM
    is clocked at 349.4 ps, 32 ps before the earliest register.
  - Three attempts each are listed in `signoff/pending`.
- Top 11 (clean build 2, commit 19e1bfb) fails sign-off's `clocks` check:
  port skew 47.0 ps at TT and 50.8 ps at FF against 44.4 ps, on the merge
  slot registers that end scan chain 21 and begin chain 22, whose gated
  clock arrives late. The other 24 checks that had ended passed. The clock
  pin stage now trades such chain ends for flops nearer the mean arrival
  (commit f3d335c; on top 11's database the new ends read -12.6 and
  +0.1 ps), and the resumed build has not yet reached the top's sign-off.
- Release 1.0 is not declared. Clean build 1 ran from an empty build folder
  but across seven commits, and one step of its top (the clock pin stage's
  move and route, 45 minutes) was not run again when the stage gained its
  repair round: its database was renamed to the new intermediate name, and
  the round ran by hand with the recipe's commands. Clean build 2 runs on
  commits 19e1bfb and f3d335c, where make redid only the clock pin stages
  and what follows them. It takes longer than one working session, and it
  is resumed in the same folder until it ends.
- The hand-off views of top 10 that clean build 1 wrote give `core_clk` a
  longest clock tree path of 139.0 ps at SS, the engine pin's latency
  without the engine's own, against 497.8 ps measured. The views script of
  commit 1c92a84 writes both paths from `report_clock_latency` with the
  partitions' internal latency in (`runs/clock_views.rst`). The tables in
  `doc/integration.rst` come from top 10's views written again with it.
  Clean build 2's views will be the first that make writes that way.
- Five control mutants survive (one engine, four top). Each is argued in the
  verification notes: four give the same port trace in every run, and one
  moves only cycle timing that the specification leaves open.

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
