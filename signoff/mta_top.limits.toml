# Helmsley-MTA top: the specification's limits for the top level.
kind = "block"
kit = "asap7"

# About 14,000 placed cells of the top's own planned; the ceiling is twice that.
cells = 28000

[limits]
# 3% static drop per rail in all, of which the tile takes 0.25% and the top 2.75%.
ir_drop_pct = 2.75

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x256 = 6.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.937
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = ["issue_*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["result_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# One outer product per cycle into a single ZA tile, from the workload run.
[[goal]]
figure = "bench_outer_products_per_cycle"
min = 1.0

# Slice read from the issue port to the result port through empty queues.
[[goal]]
figure = "bench_read_latency_cycles"
max = 16

# Outline frozen with the RTL: 267.462 x 318.330 um, which gives the top 52% utilization.
[[goal]]
figure = "die_area_um2"
max = 85145
