# Kendal-MCR block: the specification's limits for the top level.
kind = "block"
kit = "asap7"

# Planned 14,000 cells of top logic; the ceiling leaves room for synthesis settings.
cells = 28000

[limits]
# 3% per rail in all, shared out: 2.0% at the top, 1.0% inside each slice.
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["apb_pclk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk", "apb_pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Lookup request, south edge
[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 0.424]
output_ns = [0.0, 0.424]

# Descriptor credit link, north edge
[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_ns = [0.0, 0.613]
output_ns = [0.0, 0.613]

# Punt port, west edge
[[timing.port]]
name = ["punt_*"]
modes = ["func"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.377]

# APB, west edge: half the APB clock period
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# Scan ports in the functional mode, and every port in scan shift
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# Sustained rate of every slice, and the fixed lookup latency
[[goal]]
figure = "bench_lookups_per_cycle"
min = 1.0

[[goal]]
figure = "bench_blocks_per_cycle"
min = 1.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 8

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# Outline at RTL freeze: two rows of four slices, channels and the spine give
# 639.9 x 272.2 um (174,155 um2, 2.35:1); the outline may not grow past it.
[[goal]]
figure = "die_area_um2"
max = 176000
