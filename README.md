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
specification, Floorplan). The lane is signed off. The engine's sign-off is
OPEN on one class, and the top's is OPEN on hold, slew and the engine's
verdict. Figures
that rest on the SRAM and register file macros are estimates, because those
have a typical view only. Each figure names its run in `runs/README.rst`.

| target | limit | lane | engine | top |
|---|---|---|---|---|
| `signoff run` in full | SIGNOFF PASS | **PASS** (lane 8) | OPEN: clock pin slew on 8 pins (engine 6) | OPEN: hold at FF on 118 endpoints, slew on 22 pins, levels (top 7) |
| cells at synthesis | 46,000 / 38,000 / 22,000 | 15,385 | 25,971 | 17,923 own |
| superpixel cycles, latency (bench) | at most 63, at most 71 | 63, 70 | | |
| matrix cycles (bench) | at most 125 | | 89 | |
| pixel rate, stall beats (bench) | at least 1600 Mpixel/s, 0 | | | 1600, 0 |
| coverage, lines and branches | at least 90% | 100%, 100% | 100%, 100% | 100%, 100% |
| mutants caught, all and control | | 97%, 100% | 100%, 95% | 97%, 85% |
| setup / hold slack, extracted | at least 0 at SS and FF | +13.8 / +8.4 ps | +27.4 / +0.6 ps | +7.1 / -20.4 ps at FF on 118 endpoints (top 7) |
| clock pin slew at TT | at most 60 ps | 21.0 ps | 66.1 ps on 8 pins | pass (top 7) |
| static IR drop | partitions 1.0%, top 2.0%, 3% in all | 0.74% | 0.56% | 1.79% VDD, 1.72% VSS (top 7) |
| router's rules, DRC, LVS | clean | pass | pass | pass (top 7) |
| clock skew, own check | at most 60 ps | 44.8 ps at SS | 144.4 ps at SS | 92.1 ps at SS (top 7) |
| scan chains | at most 1,000 flops each | 4, pass | 4, pass | 27 ports, own chains 939 to 941 and 854 to 855 flops |
| SLVT share, own check | at most 32% | 0% | 0.03% | 0.0% (top 7) |
| flat timing, own check | every mode and corner | | | setup +7.1 ps at SS, hold -20.4 ps at FF, as the top alone (top 7) |

The lane's figures come from lane 8 and the engine's from engine 6, built by
make with the flow of commit 562dd7f. Make wrote their final stage and GDS
once more during the top's build (the fault fixed in commit 8bdc9a3), and
each level's `signoff run` was repeated on that GDS
(`runs/partition_closure.rst`). The
top's figures come from top 7 (commits 8bdc9a3 to 8409bef, built on lane 8 and
engine 6; `runs/top_closure.rst`).

Closed:
- The lane is signed off (lane 8, SIGNOFF PASS, with its own checks passing).
- The top's layout rules: DRC, LVS and the router's rules pass on top 7.
  Top 6's markers had one cause. The repair stage extracted parasitics in the
  session that then wrote the database, which stripped all 45,319 router
  patches (V1 enclosure, corner spacing, minimum area, and the shapes
  missing from the GDS). Extraction now runs in a session of its own
  (`runs/top_layout_rules.rst`). With the engine's load pins off the spine,
  the detailed route ends with no marker.
- The engine's timing views: they now carry an early clock-to-output arc and
  no output load, and agree with flat timing within 1 ps on the worst hold
  paths, where they had been 33 ps optimistic (`runs/flat_hold_views.rst`).
- The top's IR drop: 1.79% on VDD and 1.72% on VSS against 2.0% at
  sign-off of top 7, with the lanes at their own power, after a redesign of
  the grid (`runs/top_power_grid.rst`). The IR split passes at every
  partition (worst 2.40% in all against 3%).
- The top's setup (+7.1 ps at SS), clocks and port buffers pass, and its
  scan chains all hold 1,000 flops or fewer.
- A buffer on every port, `test_mode`'s tree, the line buffers on the
  registers' arrival, the engine's load pins off the spine, a fifth top scan
  chain, and repair after routing at every level with only the changed nets
  routed again.
- Make no longer writes a partition's final stage and GDS again after its
  sign-off run.
- Both ECOs exist as patches with make rules, layout stages and sign-off
  configurations (`eco/`), tried on earlier databases
  (`runs/eco_lane_rounding.rst`, `runs/eco_top_fullscale.rst`).

Open:
- Top 7 misses hold by 20.4 ps at FF on 118 endpoints (scan paths of the
  merge) and slew on 22 pins (worst 368 ps), because its repair on extracted
  parasitics could not be routed: the reroute of the 1,716 changed nets
  stopped on DRT-1231, a pin without access point on a net that no change
  touched. Top 7 went to sign-off from its detailed route.
- The top's clock skew is 92.1 ps at SS against the project's 60: its own
  registers alone spread 87 ps, between the gated branches and the register
  tree.
- The top's levels check stays open while the engine is OPEN.
- The engine (engine 6) is OPEN on clock pin slew, 66.1 ps at TT on 8 pins,
  and its own clock skew is 144.4 ps at SS against the project's 60. A tree
  without the builder's level balance (commit 79acc7b) read 29.9 ps of skew
  and 22.0 ps of slew after global route, but the lane built with it lost
  57 ps of setup in the repair stage and the engine's reroute stopped on a
  pin without access, so the flow keeps the old tree for now
  (`runs/engine_clock_tree.rst`).
- Five control mutants survive (one engine, four top). Each is argued in the
  verification notes: four give the same port trace in every run, and one
  moves only cycle timing that the specification leaves open.
- The ECO revision has not been built on the current databases, and
  release 1.0 is not declared.

Every miss stands in `signoff/pending` with its figure and cause.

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
| `make lane-final`, `make engine-final`, `make top-final` | a level on through clock tree, global route, detailed route and the repair stage on extracted parasitics to `final.odb` and `final.gds` |
| `make handoff` | every level's hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) under `build/LEVEL/handoff/` |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` at every level, and the own checks below; it takes hours |
| `make own-checks` | scan shift through every chain, the four-state check after reset, SLVT share, utilization and channels, clock skew and insertion, IR drop split, clock-path slew limits |
| `make flat-timing` | flat timing of the top with every partition's netlist and parasitics, every mode and corner |
| `signoff run signoff/LEVEL.toml` | the sign-off of one level, from the project's root |

`build/` may be a link to a cache folder. Every result rebuilds from the
committed files.
