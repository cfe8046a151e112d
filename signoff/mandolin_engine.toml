include = "signoff/mandolin_engine.limits.toml"
design = "designs/mandolin_engine.json"

[files]
synth = "build/mandolin_engine/synth.v"
odb = "build/mandolin_engine/final.odb"
gds = "build/mandolin_engine/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/mandolin_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mandolin_engine.shift.sdc"]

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
