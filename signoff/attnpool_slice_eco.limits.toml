# Girvan-AttnPool slice partition, ECO revision at 800 MHz: the specification's limits.
kind = "block"
kit = "asap7"

# Planned size 28,000 cells; the ceiling is twice that.
cells = 56000

[limits]
# 2.5% per rail is shared between the levels: 0.8% inside the slice.
ir_drop_pct = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# Specified power of each active 64x256 memory.
macro_mw.fakeram7_64x256 = 2.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Outline at RTL freeze, sized at the specification's 53% utilization:
# 113.184 x 203.580 um.
[[goal]]
figure = "die_area_um2"
max = 23050
