# Kendal-MCR slice: the specification's limits for one hardened slice.
# The slice's port budgets follow from the top's and stand in the project's own configuration.
kind = "block"
kit = "asap7"

# Planned 25,000 cells; the ceiling leaves room for synthesis settings.
cells = 50000

[limits]
# 3% per rail in all, shared out: 1.0% inside the slice, 2.0% at the top.
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# Estimate for each SRAM macro at full rate.
macro_mw.fakeram_256x64 = 3.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Outline at RTL freeze: 53% utilization of the frozen netlist gives a die of
# 16,891 um2 (about 148 x 114 um, 1.30:1); the outline may not grow past it.
[[goal]]
figure = "die_area_um2"
max = 17000
