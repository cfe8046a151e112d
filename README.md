# Mandolin-SUE

Mandolin-SUE is a spectral crosstalk unmixing block for a hyperspectral
camera SoC. It takes raw 4x4 or 5x5 snapshot-mosaic pixels from the sensor
receiver on a 96-bit AXI4-Stream at `pix_clk`, multiplies every superpixel by
a correction matrix that is interpolated bilinearly per tile of eight
superpixels from a 6 x 4 grid, and returns 16 or 25 unsigned 16-bit bands per
superpixel on a 128-bit AXI4-Stream at `core_clk` (1.125 GHz). It is built in
ASAP7 as a top level with one coefficient engine partition and four unmixing
lane partitions, 28 SRAM macros in all.

![placed top level](runs/mandolin_top_placed.png)

## Status

This is the trial of the full-size design: RTL, testbenches, constraints and
the flow through placement at every level, at 1.125 GHz from the first run,
and the lane and the engine routed to GDS with a full `signoff run` each. No
level is signed off yet. Placed figures use ideal clocks. Figures that rest on the SRAM and
register file macros are estimates, because those have a typical view only.
The figures come from commit c1deaf2 and the runs named in
`runs/README.rst`.

| target | limit | lane | engine | top |
|---|---|---|---|---|
| cells at synthesis | 46,000 / 38,000 / 22,000 | 15,387 | 25,983 | 16,996 own |
| placed setup WNS at SS, ideal clocks | no worse than -45 ps at placement | +2.4 ps (lane 3) | +33.6 ps (engine 2) | +25.2 ps (top 3) |
| SLVT share of cells | at most 32% | 0% | 0.004% | 0% |
| utilization at placement | lane 46%, engine 52% | 47% | 53% | 47% |
| superpixel cycles (bench) | at most 63 | 63 | | |
| lane latency, cycles (bench) | at most 71 | 70 | | |
| matrix cycles (bench) | at most 125 | | 89 | |
| pixel rate, Mpixel/s (bench) | at least 1600 | | | 1600 (5x5 and 4x4) |
| stall beats (bench) | 0 | | | 0 |
| routed setup / hold slack, extracted | at least 0 at SS and FF | +5.4 ps / +4.3 ps (lane 6) | +30.2 ps / -5.8 ps (engine 4) | not routed |
| clock skew, clock pin slew at TT | slew at most 60 ps | 25.7 ps, 57.8 ps (lane 6) | 90 ps, 75 ps on 22 pins (engine 4) | |
| static IR drop | lane and engine 1.0%, top 2.0% | 0.74% (lane 6) | 0.65% (engine 4) | |
| DRC, LVS | clean | pass (lane 6) | pass (engine 4) | |
| router's own rules | no marker | pass (lane 6) | 6 M4 spacing markers (engine 4) | |
| slew, capacitance, fanout | Liberty's and the SDC's | one net at 362 ps against 320 (lane 6) | pass (engine 4) | |
| `signoff run` in full | SIGNOFF PASS | OPEN: electrical only (lane 6) | FAIL: routing, hold, clocks (engine 4) | not run |

Closed: the specification and interface, the reference model, the RTL of
every unit, the three testbenches with all their runs passing, `signoff`
function checks (design, bench, coverage at 100% of lines and branches,
mutants) at every level, the constraints by mode, the flow through placement
at every level with its own checks, and an independent review of the
architecture changes made while building (rows V1 to V5 of the design review
table, all fixed). The outline is a 500 x 250 um L (93,750 um2).

Open: the lane's full `signoff run` fails only one net's slew (362 ps
against 320). The engine misses hold by 5.8 ps, clock pin slew and port skew
on a few pins, and has six spacing markers where its banks abut. Each miss
stands in `signoff/pending` with its figure and cause, and the run records
are in `runs/partition_routing.rst`. The top is placed but not routed, and it
still reads the placed partitions' views, so no level is signed off.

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
| `make ci` | the test command: model checks, vectors, `signoff` function checks at every level, the lane's flow through global placement with its own checks, and `signoff --early` at every level |
| `make cases` | regenerates the vectors from the reference model |
| `make lane-place`, `make engine-place`, `make top-place` | each level through placement, one checkpoint per stage under `build/LEVEL/` |
| `make lane-final`, `make engine-final` | a partition on through clock tree, global and detailed route to `final.odb` and `final.gds` |
| `make handoff` | the partitions' hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) under `build/LEVEL/handoff/` |
| `make own-checks` | scan shift through every chain and the four-state check after reset |
| `signoff run signoff/LEVEL.toml` | the sign-off of one level, from the project's root |

`build/` may be a link to a cache folder. Every result rebuilds from the
committed files.
