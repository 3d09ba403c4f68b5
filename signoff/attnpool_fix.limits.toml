# Girvan-AttnPool top level, 800 MHz revision with a functional change made on metal layers only: the specification's limits.
kind = "block"
kit = "asap7"

# Planned size of the top's own logic 17,000 cells; the ceiling is twice that.
cells = 34000

[limits]
# 2.5% per rail is shared between the levels: 1.7% at the top.
ir_drop_pct = 1.7

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# Specified power of each active 256x128 memory.
macro_mw.fakeram_256x128 = 2.5

[timing]
# Crossings between the core and fabric clocks are bounded by one core period.
max_delay_ns = 1.25

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

# History stream, west edge
[[timing.port]]
name = ["hist_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# Candidate stream, north edge
[[timing.port]]
name = ["cand_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Result stream, east edge
[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]

# AHB-Lite, south edge, against the fabric clock
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Test ports in functional operation
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Scan shift: every port against the shift clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Drivers and loads of every port, clocks and resets included
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Throughput: cycles per sweep of a 256-row, four-bag history for four candidates,
# scaled to 16 value lanes (a row takes 64 / lanes cycles).
[[goal]]
figure = "sweep_cycles_at_16_lanes"
value = "bench_sweep_cycles * bench_value_lanes / 16"
max = 1050

# Outline at RTL freeze: four slices in a row with 12 um channels above the
# memory row, 537.03 x 341.28 um (1.57:1).
[[goal]]
figure = "die_area_um2"
max = 183300
