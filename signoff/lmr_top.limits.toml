# Poitiers-D2D top level: the specification's limits

kind = "block"
kit = "asap7"

# planned 14,000 cells of the top level's own; the ceiling is twice that
cells = 28000

[limits]
# 3% per rail in total, shared with each partition's 1.0%
ir_drop_pct = 2.0

[timing]
# Gray pointer buses and every other crossing or asynchronous input
max_delay_ns = 0.7

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "wclk*"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.150]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.port]]
name = "phy*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "flit*"
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "sb_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 2.25]

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 2.25]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_256x34 = 1.0

[[goal]]
figure = "bench_flit_bits_per_cycle"
min = 1024

[[goal]]
figure = "bench_compared_bits_per_cycle"
min = 1088

# Block outline from the partition utilization of 58%, the 4:1 block aspect,
# 12 um channels and the SRAMs above the partitions: about 676 x 169 um,
# with 1.5% for row and site snapping
[[goal]]
figure = "die_area_um2"
max = 116000
