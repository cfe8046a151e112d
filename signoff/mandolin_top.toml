include = "signoff/mandolin_top.limits.toml"
design = "design.json"

[files]
synth = "build/mandolin_top/synth.v"
odb = "build/mandolin_top/final.odb"
gds = "build/mandolin_top/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]
