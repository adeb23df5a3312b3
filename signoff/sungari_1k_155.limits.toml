# 1,024-cell derivative at 155.52 MHz: core clock from the line card's 155.52 MHz reference, every other limit as the
# derivative's 116.64 MHz grade; the outline joins these limits at the derivative's RTL freeze
kind = "block"
kit = "ihp-sg13g2"
cells = 70000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 6.4300
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["fab_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["egr_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.port]]
name = ["ing_data*", "ing_soc", "ing_valid"]
modes = ["func"]
input_ns = [1.0, 4.5]

[[timing.port]]
name = ["egr_data*", "egr_soc", "egr_valid"]
modes = ["func"]
output_ns = [-1.0, 5.0]
load_ff = 10000

[[timing.port]]
name = ["*"]
modes = ["func"]
load_ff = 10000

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [1.0, 4.5]
output_ns = [-1.0, 5.0]
load_ff = 10000

# throughput in time: one cell in and one copy out every 171.46 ns (20 cycles of the 116.64 MHz clock, 5.83 Mcells/s);
# the 100 MHz buses need 140 ns a cell, so 20 cycles of the faster clock could not be met by any design
[[goal]]
figure = "bench_cell_ns"
value = "bench_cell_cycles * 6.4300"
max = 171.46

[[goal]]
figure = "bench_copy_ns"
value = "bench_copy_cycles * 6.4300"
max = 171.46

[[goal]]
figure = "bench_read_latency_max"
max = 4

[[goal]]
figure = "read_latency_spread"
value = "bench_read_latency_max - bench_read_latency_min"
max = 0
