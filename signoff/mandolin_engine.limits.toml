kind = "block"
kit = "asap7"
cells = 38000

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
macro_mw.fakeram_256x64 = 2.0

[[goal]]
figure = "bench_matrix_cycles"
max = 125

# Outline fixed at RTL freeze: 213.84 x 111.78 um
[[goal]]
figure = "die_area_um2"
max = 23903.1
