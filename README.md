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

This is a trial of the full-size design: RTL, testbenches, constraints and
the flow through placement at every level, at 1.125 GHz from the first run.
Nothing is routed yet, so nothing is signed off, and every figure below is a
placement or simulation figure. The figures come from commit FIGURE_COMMIT and
the runs named in `runs/README.rst`.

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
| clock tree, routing, hold, IR drop, DRC, LVS | specification's | not run | not run | not run |

Closed: the specification and interface, the reference model, the RTL of
every unit, the three testbenches with their runs passing, `signoff` function
checks (design, bench, mutants) at every level, the constraints by mode, and
the flow through placement at every level with its own checks. The outline
is a 500 x 250 um L (93,750 um2).

Open: clock trees, routing, GDS and the full `signoff run` at every level,
hold at the fast corner, static IR drop, coverage in CI, and the independent
review of the architecture changes S1 to S3 of the design review table.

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

`build/` may be a link to a cache folder. Every result rebuilds from the
committed files.
