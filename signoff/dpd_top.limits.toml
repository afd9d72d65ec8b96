# Top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 32000                  # twice the estimate of 16,000 own cells

[limits]
ir_drop_pct = 2.5              # this level's share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_256x256 = 4.0

# FORWARDED DAC CLOCKS
# Data and clock leave on the same core_clk edge, so clock jitter is common to
# both; the window keeps the hold figure as margin on either side.
[[timing.clock]]
name = ["tx_fclk*"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.010]

# CORE CLOCK
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

# OBSERVATION CLOCKS
[[timing.clock]]
name = ["fb_clk*"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

# AHB CLOCK
[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.030]

# SCAN SHIFT
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# EAST: DAC LINKS, edge-aligned, +-25 ps of tx_fclkN at the pins
[[timing.port]]
name = ["dac*"]
modes = ["func"]
output_ns = [0.025, -0.025]
against = "pin"
both_edges = true

# EAST: OBSERVATION LINKS, centre-aligned, valid 150 ps before and after each edge
[[timing.port]]
name = ["obs*"]
modes = ["func"]
input_ns = [0.150, 0.350]
against = "pin"
both_edges = true

# WEST: ANTENNA STREAMS AND FRAME SYNC
[[timing.port]]
name = ["ant*", "frame_sync"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# NORTH: AHB-LITE
[[timing.port]]
name = ["h*", "irq"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# SCAN SHIFT
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# EVERY PORT
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# THROUGHPUT AND LATENCY, from the workload run
[[goal]]
figure = "bench_lane_samples_per_cycle"
min = 1.0

[[goal]]
figure = "bench_corr_cycles_per_sample"
max = 2.0

[[goal]]
figure = "bench_latency_cycles"
max = 24

[[goal]]
figure = "bench_latency_spread_cycles"
max = 0

# OUTLINE
# A rectangle about twice as wide as tall, within the area that the partitions at 52%
# utilization, channels of at most 12 um and the top's own logic and memories need.
[[goal]]
figure = "die_area_um2"
max = 97000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.9
max = 2.1
