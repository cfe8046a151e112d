include = "signoff/mandolin_lane.limits.toml"
design = "eco/lane_rounding/mandolin_lane.json"

[vars]
base = "build/mandolin_lane"
eco = "build/mandolin_lane_eco"

[files]
synth = "build/eco/lane_rounding/synth.v"
odb = "$eco/final.odb"
gds = "$eco/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/mandolin_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mandolin_lane.shift.sdc"]

# A partition port is registered inside, and 60% of the period lies outside it
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5333]
output_ns = [0.0, 0.5333]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after global placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode reaches every level for a uniform scan interface, and only the top's reset synchronizers use it"

# The base gate that drove bit 0 of the rounding increment is removed, and every register that takes bit 0 of
# the rounded band changes its logic: the band port register and bit 0 of each of the 32 band buffer entries
# (entry bits 17k)
[frozen]
start = "$base/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]
except = [
  "_20661_", "band_data[0]", "u_band_buffer.entry[0]", "u_band_buffer.entry[17]", "u_band_buffer.entry[34]",
  "u_band_buffer.entry[51]", "u_band_buffer.entry[68]", "u_band_buffer.entry[85]",
  "u_band_buffer.entry[102]", "u_band_buffer.entry[119]", "u_band_buffer.entry[136]",
  "u_band_buffer.entry[153]", "u_band_buffer.entry[170]", "u_band_buffer.entry[187]",
  "u_band_buffer.entry[204]", "u_band_buffer.entry[221]", "u_band_buffer.entry[238]",
  "u_band_buffer.entry[255]", "u_band_buffer.entry[272]", "u_band_buffer.entry[289]",
  "u_band_buffer.entry[306]", "u_band_buffer.entry[323]", "u_band_buffer.entry[340]",
  "u_band_buffer.entry[357]", "u_band_buffer.entry[374]", "u_band_buffer.entry[391]",
  "u_band_buffer.entry[408]", "u_band_buffer.entry[425]", "u_band_buffer.entry[442]",
  "u_band_buffer.entry[459]", "u_band_buffer.entry[476]", "u_band_buffer.entry[493]",
  "u_band_buffer.entry[510]", "u_band_buffer.entry[527]"
]
reason = "round half to even changes bit 0 of the rounded band: two new cells compute bit 0 of the increment from trunc[0], guard and sticky in place of the removed XOR of round half up, so the 33 registers that store that bit see new logic"

[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_moved"
max = 200

# The budget counts cells added and moved together
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 200
