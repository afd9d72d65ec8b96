# Branch partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 58000                  # twice the estimate of 29,000

[limits]
ir_drop_pct = 0.5              # this level's share of the 3% per rail

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeregfile_128x64 = 2.5

# CORE CLOCK
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

# SCAN SHIFT
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[goal]]
figure = "bench_lane_samples_per_cycle"
min = 1.0
