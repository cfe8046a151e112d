[[macro]]
name = "mandolin_lane"
lef = "build/mandolin_lane/mandolin_lane.lef"
lib = { slow = "build/mandolin_lane/mandolin_lane_ss.lib", typical = "build/mandolin_lane/mandolin_lane_tt.lib", fast = "build/mandolin_lane/mandolin_lane_ff.lib" }

[[macro]]
name = "mandolin_engine"
lef = "build/mandolin_engine/mandolin_engine.lef"
lib = { slow = "build/mandolin_engine/mandolin_engine_ss.lib", typical = "build/mandolin_engine/mandolin_engine_tt.lib", fast = "build/mandolin_engine/mandolin_engine_ff.lib" }
