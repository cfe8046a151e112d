[[macro]]
name = "mandolin_lane"

[[macro]]
name = "mandolin_engine"
