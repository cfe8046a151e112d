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

**Release 1.0 is commit 2f0b809.** Clean build 2 (`runs/clean_build.rst`),
a `make -k -j 4 signoff` in a fresh clone with an empty build folder, has
run in full: it rebuilt both revisions to GDS, ran `signoff run --record`
at every level and ran the own checks. It started at commit 19e1bfb and was
resumed in the same folder several times, at commit f3d335c and then at
2f0b809. Its last make ran at
commit 2f0b809, where make recomputed the hash of every stage's inputs,
found every stage before the ECO top's up to date, and redid the ECO top's
stage, its views, its sign-off and the own checks of both revisions. That
make ended with exit code 2 from the own clock skew check alone (see Open).
Every level of both revisions gives SIGNOFF PASS, and with the release
bars (`runs/release_checks.rst`).

The commits after 2f0b809 add bench checks that catch two more mutants,
notes, a content stamp for the ECO resynthesis (see Closed) and the script
that writes the worst paths' excerpts. Their function and gate-level runs are recorded in the verification
notes (Mutants and coverage); no full make has run at them, so the release's
figures below are those of 2f0b809's build.

The RTL is frozen at commit 2a9a453, with one later change for scan (a fifth
`core_clk` chain at the top, design review F1), and the outline is final: an
L of 500 x 250 um less its upper-right 250 x 125 um quarter, 93,750 um2 (the
specification, Floorplan). Each figure's run is named in `runs/README.rst`.
Figures that rest on the SRAM and register file macros are estimates,
because those have a typical view only.

Base revision: lane 11, engine 10 and top 11 of clean build 2. Lane 11's
and engine 10's runs ran at commit 19e1bfb and top 11's at f3d335c; make
found each up to date at 2f0b809.

| target | limit | lane | engine | top |
|---|---|---|---|---|
| `signoff run` in full | SIGNOFF PASS | **PASS** (lane 11) | **PASS** (engine 10) | **PASS** (top 11) |
| `signoff run --release` | SIGNOFF PASS | **PASS** | **PASS** | **PASS** |
| cells at synthesis | 46,000 / 38,000 / 22,000 | 15,385 | 25,971 | 17,910 own |
| superpixel cycles, latency (bench) | at most 63, at most 71 | 63, 70 | | |
| matrix cycles (bench) | at most 125 | | 89 | |
| pixel rate, stall beats (bench) | at least 1600 Mpixel/s, 0 | | | 1600, 0 |
| coverage, lines and branches | at least 90% | 100%, 100% | 100%, 100% | 100%, 100% |
| mutants caught, all and control, in the build | at least 85%, 70% | 29 of 30, 20 of 20 | 30 of 30, 19 of 20 | 29 of 30, 17 of 20 |
| the same with the later benches (function runs) | at least 85%, 70% | 29 of 30, 20 of 20 (b37045a) | 30 of 30, 20 of 20 (b37045a) | 29 of 30, 18 of 20 (b0dfe13) |
| setup / hold slack, extracted | at least 0 at SS and FF | +38.3 / +8.0 ps | +28.1 / +0.3 ps | +12.0 / +4.1 ps |
| clock pin slew at TT | at most 60 ps | 22.9 ps | 52.1 ps | 44.2 ps |
| port skew of `core_clk`, worst corner | at most 44.4 ps | 11.0 ps (FF) | 37.9 ps (SS) | 30.5 ps (SS) |
| static IR drop, VDD / VSS | partitions 1.0%, top 2.0%, 3% in all | 0.74% / 0.74% | 0.51% / 0.56% | 1.79% / 1.72% |
| router's rules, DRC, LVS | clean | pass (0 markers) | pass (0 markers) | pass (0 markers) |
| power on the sustained workload | | 29.6 mW | 75.3 mW | 242.5 mW in all |
| clock skew, own check | at most 60 ps | pass | 144.5 ps at SS (miss) | 179.7 ps at SS (miss) |
| scan chains, own check | at most 1,000 flops each | 4 chains, 2,407 flops, pass | 4 chains, 3,090 flops, pass | 27 chains, 19,130 flops, pass |
| four-state after reset, own check | no unknown control output | pass | pass | pass |
| SLVT share, own check | at most 32% | 0.0% | 0.1% | 0.0% |
| utilization at the start, channels, own check | lane 46%, engine 52%, channels at most 12 um | 46.00% | 51.99% | widest channel 11.84 um |
| IR split, own check | partitions 1.0%, top 2.0% | pass | pass | pass |
| flat timing, own check | every mode and corner | | | pass: setup +12.0 ps at SS, hold +1.7 ps at FF |

ECO revision: the ECO lane on lane 11, the base engine (engine 10, whose
base run serves both revisions) and the ECO top on top 11 with the ECO
lanes, all of clean build 2 at commit 2f0b809.

| target | limit | ECO lane on lane 11 | ECO top on top 11 |
|---|---|---|---|
| `signoff run` in full | SIGNOFF PASS | **PASS** | **PASS** |
| `signoff run --release` | SIGNOFF PASS | **PASS** | **PASS** |
| cells added / moved | lane 200, top 100 | 2 / 0 (1 removed) | 55 / 0 (1 removed) |
| setup / hold slack, extracted | at least 0 | +40.7 / +8.0 ps | +5.4 / +3.9 ps |
| clock pin slew at TT, port skew of `core_clk` | at most 60 ps, 44.4 ps | pass | 44.7 ps, 30.5 ps (SS) |
| static IR drop, VDD / VSS | 1.0% / 2.0% | 0.74% / 0.74% | 1.79% / 1.72% |
| DRC, LVS, router's rules | clean | pass (0 markers) | pass (0 markers) |
| power on the sustained workload | | 29.6 mW | 242.5 mW in all |
| superpixel cycles, latency | at most 63, at most 71 | 63, 70 | |
| mutants | the level's bars; every mutant of the changed logic caught | 10 of 10 of the changed logic | 29 of 30, 17 of 20 (18 of 20 with the later bench, 43784ef) |
| scan shift, four-state, flat timing, own checks | pass | scan shift (4 chains, 2,407 flops), four-state pass | scan shift (27 chains, 19,131 flops), four-state, flat timing pass (setup +3.6 ps at SS, hold +1.7 ps at FF) |

Closed:
- Release 1.0 at commit 2f0b809: one `make signoff` from a clean checkout
  has run in full, and every level of both revisions gives SIGNOFF PASS,
  the top with the levels check on the partitions' own PASS runs of the
  same GDS. The own checks pass except clock skew (see Open). Clean build 1
  (lane 9, engine 9 and top 10) had passed at every level of both
  revisions too.
- The ECO top on top 11: its stage added 55 cells, removed the tie cell of
  `m_axis_tuser[2]` and moved none, routed its 190 nets in one round to 0
  router violations, and its route check counted no new marker. An earlier
  run of the stage had failed that check on three end-of-line markers on M3
  on one routed net, a kind that the base shows on one net alone in the
  same box; the check now leaves that kind to sign-off's routing and DRC
  checks (commit 2f0b809).
- `signoff run --release` gives SIGNOFF PASS on clean build 2's lane 11,
  engine 10, top 11, the ECO lane on lane 11 and the ECO top on top 11,
  and gave it on every
  level of both revisions of clean build 1 (`runs/release_checks.rst`).
- Two control mutants that survived the benches are now caught, with no
  change to the design or the draw: the engine's stray swap request from a
  lane that has swapped already (the engine bench, commit b37045a) and the
  decoder's idle count two cycles early, caught by the short-packet timing
  of the top bench's `config` run (commit b0dfe13). Both came after the
  release commit.
- Top 11's port skew. At commit 19e1bfb top 11 failed sign-off's `clocks`
  check at 47.0 ps at TT and 50.8 ps at FF against 44.4 ps, on the merge
  slot registers that ended scan chain 21 and began chain 22. The chains are
  cut along the placement snake before the tree exists, and the cut had
  fallen among slot registers on a late gated clock. The clock pin stage now
  trades a chain end that lies far from the mean clock arrival for a flop of
  its chain near it, and fails on any end outside the window (commit
  f3d335c). Top 11 then read 30.5 ps at its worst corner.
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
- The ECO top's routing: the new cells start 6 um or more from the ports,
  and a route that meets DRT-1231 goes on in a new session
  (`runs/eco_top_fullscale.rst`).
- The hand-off views of clean build 2 are written with both clock tree
  paths from `report_clock_latency` (commit 1c92a84): the top's `core_clk`
  insertion reads 260.4 to 499.6 ps at SS with the partitions' internal
  latency in (`runs/clock_views.rst`).
- After the release: the ECO stages were redone by file date over the
  whole patched copy, so a change to any bench or note made the next make
  redo both ECO stages (about two hours for the top's). The resynthesis of
  the patched copy now has a stamp of the patched RTL's and the synthesis
  settings' content, like the base stages. In a scratch clone, touching
  every bench, a note and an RTL file left the ECO lane's netlist as it
  was, and one added comment line in the lane's RTL made it again. A build
  made before this change has no such stamp, so its next make redoes both
  ECO stages once.
- The hand-off tables in `doc/integration.rst` come from top 11, lane 11 and
  engine 10 (`make pin-tables`, checked by `make pin-tables-check`). The ECO
  top has the same pins.

Open:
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
- Four mutants survive the benches: one of the lane's (also the ECO
  lane's) and three of the top's (also the ECO top's), two of them control
  mutants. Each is argued in the verification notes (Survivors): the two
  gatherer group flags and lane 2's read enable give the same port trace in
  every run, reseeded runs too, and the lane's (a band buffer entry clocked
  on the falling edge) would need a write to a full entry, which the band
  reservation prevents. The release's own runs used the benches of
  2f0b809, so they count six survivors.
- The ECO top's worst setup path at SS, `m_axis_tready` to the merge's
  output clock gate, has 5.4 ps of slack, 6.6 ps less than the base, since
  the flag logic adds two loads to the port buffer (`runs/clean_build.rst`).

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
