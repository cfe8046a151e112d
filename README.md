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

The RTL is frozen at commit 2a9a453 and the outline is final: an L of 500 x
250 um less its upper-right 250 x 125 um quarter, 93,750 um2 (the
specification, Floorplan). Every level has been taken through the flow to a
routed database, GDS and hand-off views, and `signoff run` has run in full on
every level. No level is signed off. Figures that rest on the SRAM and
register file macros are estimates, because those have a typical view only.
Each figure names its run in `runs/README.rst`. The lane's and the engine's
figures come from commit abe5892 (lane 7, engine 5), the top's from commit
e34dd79 (top 6).

| target | limit | lane | engine | top |
|---|---|---|---|---|
| cells at synthesis | 46,000 / 38,000 / 22,000 | 15,387 | 25,983 | 17,921 own |
| superpixel cycles (bench) | at most 63 | 63 | | |
| lane latency, cycles (bench) | at most 71 | 70 | | |
| matrix cycles (bench) | at most 125 | | 89 | |
| pixel rate, Mpixel/s (bench) | at least 1600 | | | 1600 (5x5 and 4x4, rows down to S = 34 and 5) |
| stall beats (bench) | 0 | | | 0 |
| coverage, lines and branches | at least 90% | 100%, 100% | 100%, 100% | 100%, 100% |
| mutants caught, all and control | | 97%, 100% | 100%, 95% | 97%, 85% |
| setup / hold slack, extracted | at least 0 at SS and FF | +41.6 / +8.1 ps (lane 7) | +13.6 / -3.6 ps (engine 5) | -29.3 / -5.3 ps (top 6) |
| clock pin slew at TT | at most 60 ps | 29.6 ps (lane 7) | 61.3 ps on 1 pin (engine 5) | pass (top 6) |
| clock skew, own check | at most 60 ps | 42.6 ps at SS (lane 7) | 142.2 ps at SS (engine 5) | 133.6 ps at SS (top 6) |
| static IR drop | partitions 1.0%, top 2.0%, 3% in all | 0.74% (lane 7) | 0.57% (engine 5) | 6.8% (top 6) |
| SLVT share, own check | at most 32% | 0% | 0.03% | 0.1% |
| utilization at the start | lane 46%, engine 52% | 46.0% | 52.0% | |
| channels, own check | at most 12 um | | | 11.88 um spine |
| router's rules, DRC, LVS | clean | pass (lane 7) | pass (engine 5) | 63 router markers; 3,507 corner-spacing and 48 other router-rule markers at sign-off; DRC 22,172 markers in 266 sampled windows, 19,920 of them V1 enclosure; LVS 8 shorts (top 6) |
| `signoff run` in full | SIGNOFF PASS | OPEN: one port without a buffer (lane 7) | OPEN: one hold path, one clock pin (engine 5) | FAIL: slack, slew, port buffers, IR drop, router rules, DRC, LVS, levels, and structure and crossings (both fixed since) (top 6) |

Closed: the specification and interface, the reference model, the RTL of
every unit with the dispatcher's five-beat transfer, the three testbenches
with all their runs passing, coverage at 100% of lines and branches at every
level in CI, the constraints by mode, the flow from synthesis to GDS and
hand-off views at every level by make, the routability of the spine at
global route, the top's clock tree with the partitions joined by arrival,
and the independent reviews of every architecture change
(design review rows V1 to V5 and L1 to L4).

Open:
- The top (top 6) is routed with 63 router markers left in the spine, where
  the engine's `ld_data` pins, the broadcast and the dispatch bus meet. The
  router stops after pass 8, since later passes took 18 minutes each for
  almost no gain. Those markers give 8 shorts at LVS. Sign-off's router-rule
  check and DRC find about 3,500 and 2,200 corner-spacing markers in and
  beside the spine, which the router's own count does not show. DRC also
  finds 19,920 markers of V1 enclosure by M2 in the windows it sampled, which
  no partition shows, and eleven M2 shapes of the database are missing from
  the GDS. None of these causes has been found yet.
- The top misses setup by 29.3 ps at SS on 2 endpoints and hold by 5.3 ps at
  FF on 28, because it was routed without the repair on extracted parasitics
  (a full second route of the top). Forty-nine pins are over the slew limit,
  the worst on `test_mode`, which repair leaves alone under case analysis.
- The top's static IR drop is 6.8% against its 2.0%, worst at the engine's
  centre. Its cause has not been analysed yet.
- The top's four `core_clk` scan chains hold 1,175 flops each, over the
  limit of 1,000, so the top needs a fifth chain and a scan port pair more.
- Flat timing fails on hold at the engine's `cw_data` outputs (-35.4 ps at
  FF), which read 30 to 60 ps worse flat than through the engine's timing
  view.
- The top's clock tree places the partitions within 12 ps of their target
  arrival, but four line buffers 140 ps late, and its skew with them is
  133.6 ps at SS against the project's 60.
- The top's 26 scan inputs and the lane's `sp_shift` meet logic with no
  port buffer. The flow buffers only ports with two or more loads.
- The top's check of the levels below it fails, because the engine's own run
  is OPEN and the lane's GDS was written again after the lane's own run.
- The engine's sign-off is OPEN on one hold path (-3.6 ps at FF) and one
  clock pin (61.3 ps at TT). Its clock skew with the banks' clock pins is
  142 ps at SS against the project's own budget of 60.
- The partitions' last runs reused their global-route databases after a
  change to the flow that leaves them unaffected (`runs/partition_closure.rst`).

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
