# The ECO revision takes the lanes with the rounding ECO and the base engine, each judged by its own run
[[macro]]
name = "mandolin_lane"
lef = "$lane/handoff/mandolin_lane.lef"
gds = "$lane/handoff/mandolin_lane.gds"
lib = { slow = "$lane/handoff/mandolin_lane_ss.lib", typical = "$lane/handoff/mandolin_lane_tt.lib", fast = "$lane/handoff/mandolin_lane_ff.lib" }
report = "$lane_run/report.json"

[[macro]]
name = "mandolin_engine"
lef = "$engine/handoff/mandolin_engine.lef"
gds = "$engine/handoff/mandolin_engine.gds"
lib = { slow = "$engine/handoff/mandolin_engine_ss.lib", typical = "$engine/handoff/mandolin_engine_tt.lib", fast = "$engine/handoff/mandolin_engine_ff.lib" }
report = "$engine_run/report.json"
