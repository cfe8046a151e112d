kind = "block"
kit = "asap7"
cells = 22000

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.88889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "pix_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "pix_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

# Pixel stream: the receiver abuts and forwards pix_clk with the data
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 1.75]
output_ns = [0.0, 1.75]
against = "pin"

# Band stream: the ISP sits across a channel on the balanced core_clk tree
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
against = "mean"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 2.0

[[goal]]
figure = "bench_pixel_rate_mpix"
min = 1600

[[goal]]
figure = "bench_stall_beats"
max = 0

# Outline fixed at RTL freeze: the 500 x 250 um bounding box of the L (93,750 um2 drawn)
[[goal]]
figure = "die_area_um2"
max = 125000
