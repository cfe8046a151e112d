include = ["signoff/mandolin_top.limits.toml", "signoff/mandolin_top.$partitions.toml", "signoff/mandolin_top.sources.toml"]
design = "design.json"

# The partitions as hardened blocks: "views" for their routed hand-off views, "rtl" before those exist
[vars]
partitions = "views"

[files]
synth = "build/mandolin_top/synth.v"
odb = "build/mandolin_top/final.odb"
gds = "build/mandolin_top/final.gds"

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

[[allow]]
what = "constant_output"
names = ["m_axis_tuser[2]"]
reason = "the bit is reserved and driven 0 in the base design, for the full-scale flag of the top's ECO (specification, Data flow)"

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
