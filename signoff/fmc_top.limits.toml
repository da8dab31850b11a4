kind = "block"
kit = "ihp-sg13g2"
cells = 40000                  # twice the estimate of 20,000

[limits]
ir_drop_pct = 1.0              # shares the 3% limit with a partition (2.0%)

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "vec_clk"
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.3, 0.3]

[[timing.clock]]
name = "vec_clk"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = "fab_clk"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.3, 0.3]

[[timing.port]]
name = "cmp_*"
modes = ["func"]
input_ns = [0.0, 2.8]

[[timing.port]]
name = "seq_ready"
modes = ["func"]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "seq_*"
modes = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "dec_*"
modes = ["func"]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[goal]]
figure = "vectors_per_channel_clock"
value = "bench_channel_vectors_per_clock / bench_channels"
min = 4.0

# outline fixed at RTL freeze: 2636 x 2136 um
[[goal]]
figure = "die_area_um2"
min = 5630000
max = 5631000
