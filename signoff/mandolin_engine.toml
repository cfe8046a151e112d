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
