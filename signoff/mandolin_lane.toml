include = "signoff/mandolin_lane.limits.toml"
design = "designs/mandolin_lane.json"

[files]
synth = "build/mandolin_lane/synth.v"
odb = "build/mandolin_lane/final.odb"
gds = "build/mandolin_lane/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/mandolin_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mandolin_lane.shift.sdc"]
