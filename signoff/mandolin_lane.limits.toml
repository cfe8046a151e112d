kind = "block"
kit = "asap7"
cells = 46000

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.88889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 3.0

[[goal]]
figure = "bench_superpixel_cycles"
max = 63

[[goal]]
figure = "bench_latency_cycles"
max = 71

# Outline fixed at RTL freeze: 52.704 x 123.66 um
[[goal]]
figure = "die_area_um2"
max = 6517.5
