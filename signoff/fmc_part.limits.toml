kind = "block"
kit = "ihp-sg13g2"
cells = 52000                  # twice the estimate of 26,000

[limits]
ir_drop_pct = 2.0              # shares the 3% limit with the top (1.0%)

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "vec_clk"
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = "vec_clk"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.19]

[[goal]]
figure = "vectors_per_channel_clock"
value = "bench_channel_vectors_per_clock / bench_channels"
min = 4.0

# outline fixed at RTL freeze: 1268 x 880 um
[[goal]]
figure = "die_area_um2"
min = 1115500
max = 1116200
