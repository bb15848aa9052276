# Helmsley-MTA top: the specification's limits for the top level.
kind = "block"
kit = "asap7"

# About 14,000 placed cells of the top's own planned; the ceiling is twice that.
cells = 28000

[limits]
# 3% static drop per rail in all, of which the tile takes 0.5% and the top 2.5%.
ir_drop_pct = 2.5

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
