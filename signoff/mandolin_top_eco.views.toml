# The ECO revision takes the lanes with the rounding ECO and the base engine
[[macro]]
name = "mandolin_lane"
lef = "build/mandolin_lane_eco/handoff/mandolin_lane.lef"
gds = "build/mandolin_lane_eco/handoff/mandolin_lane.gds"
lib = { slow = "build/mandolin_lane_eco/handoff/mandolin_lane_ss.lib", typical = "build/mandolin_lane_eco/handoff/mandolin_lane_tt.lib", fast = "build/mandolin_lane_eco/handoff/mandolin_lane_ff.lib" }

[[macro]]
name = "mandolin_engine"
lef = "build/mandolin_engine/handoff/mandolin_engine.lef"
gds = "build/mandolin_engine/handoff/mandolin_engine.gds"
lib = { slow = "build/mandolin_engine/handoff/mandolin_engine_ss.lib", typical = "build/mandolin_engine/handoff/mandolin_engine_tt.lib", fast = "build/mandolin_engine/handoff/mandolin_engine_ff.lib" }
