include = ["signoff/mandolin_top.limits.toml", "signoff/mandolin_top_eco.$partitions.toml", "signoff/mandolin_top.sources.toml"]
# Written by make from the patched copy (eco/top_fullscale/top_fullscale.mk)
design = "build/eco/top_fullscale/design.json"

# The partitions as hardened blocks: "views" for the ECO lanes' and the engine's routed views, "rtl" for their RTL.
# base is the routed top that the ECO starts from, eco its output, and lane and engine the folders of the
# revision's partitions with their hand-off views and their own sign-off runs.
[vars]
partitions = "views"
base = "build/mandolin_top"
eco = "build/mandolin_top_eco"
lane = "build/mandolin_lane_eco"
lane_run = "build/signoff/mandolin_lane_eco"
engine = "build/mandolin_engine"
engine_run = "build/signoff/mandolin_engine"

[files]
synth = "build/eco/top_fullscale/synth.v"
odb = "$eco/final.odb"
gds = "$eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mandolin_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mandolin_top.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# Scan inputs feed only the scan side of their flops in functional mode, so they keep 30% of their
# chain's period outside the top there, and 60% while shifting.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0, 60]
output_pct = [0, 60]

# The streams keep their functional budgets while shifting
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 1.75]
output_ns = [0.0, 1.75]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# FROZEN LAYOUT
# The ECO is placed and routed on the base top's routed database. The tie cell that held m_axis_tuser[2] at 0
# goes, the port takes the flag's logic, and the flag's register joins an existing clock leaf and a scan chain
# ahead of the flop that eco/eco.mk names for the stage (ECO_SCAN_BEFORE), the one that the stage chose by
# distance on top 10. The tie cell's name comes from synthesis.
[frozen]
start = "$base/final.odb"
keep = ["ports", "logic", "placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["_27301_", "u_merge.frame_full*", "m_axis_tuser[2]", "u_merge.g_lane[0].u_lane.read_beat[1]"]
reason = "_27301_ is the tie cell that drove m_axis_tuser[2] through a buffer in the base top, m_axis_tuser[2] returns the flag, u_merge.frame_full is the flag's new register on an existing core_clk leaf, and u_merge.g_lane[0].u_lane.read_beat[1] now shifts from it in its scan chain, the place that the ECO stage chose on top 10 and now takes in every build"

# Placement is frozen, and the top's ECO budget is 100 cells added or moved
[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 100

# CROSSINGS
# Gray pointers of the pixel FIFO. The read pointer's top bit is the same register in binary and Gray code,
# which synthesis keeps once.
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.read_bin[4]", "u_fifo.read_gray", "u_fifo.u_write_sync.async_in"]
reason = "each pointer bit enters a two-flop synchronizer of the other domain, and one bit changes per step"

[[crossing]]
scheme = "reset"
from = ["pix_rst_n"]
to = ["u_reset.u_pix_in_core.catch_n", "u_reset.u_pix_in_core.release_n", "u_reset.u_pix_in_pix.catch_n", "u_reset.pix_in_pix_early_n"]
modes = ["func"]
reason = "the raw pixel reset clears its synchronizers in both domains and is released through them (specification, Resets)"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset.u_core_in_core.catch_n", "u_reset.u_core_in_core.release_n", "u_reset.u_core_in_pix.catch_n", "u_reset.core_in_pix_early_n"]
modes = ["func"]
reason = "the raw core reset clears its synchronizers in both domains and is released through them (specification, Resets)"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.entry"]
to = ["beat_data", "u_decoder.header_mosaic", "u_decoder.last"]
reason = "a FIFO word is read only once the synchronized write pointer shows it, two core_clk cycles or more after it was written"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the top's own chains stitched after global placement"

[[coverage.exclude]]
module = "engine_tile"
text = ["last_tile <= (frame_row_length == 10'd0)", "last_row <= (frame_rows == 10'd0)"]
reason = "the decoder takes a row length or row count of 0 as 1, so the engine never receives 0 at the top (the engine bench covers both arms)"

[[coverage.exclude]]
module = "packet_decoder"
text = ["default: begin"]
reason = "the parser state has seven codes in three bits and no assignment gives the eighth, so no input reaches the default arm"
