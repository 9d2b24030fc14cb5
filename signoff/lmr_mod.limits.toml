# Poitiers-D2D module partition: the specification's limits

kind = "block"
kit = "asap7"

# planned 24,000 cells; the ceiling is twice that
cells = 48000

[limits]
# 3% per rail in total, shared with the top level's 2.0%
ir_drop_pct = 1.0

[timing]
# Gray pointer buses and every other crossing or asynchronous input
max_delay_ns = 0.7

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "wclk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# Partition outline from 58% utilization at 2:1 aspect: about 138 x 69 um,
# with 2% for row and site snapping
[[goal]]
figure = "die_area_um2"
max = 9700
