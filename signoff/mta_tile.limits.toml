# Helmsley-MTA tile: the specification's limits for one hardened tile.
kind = "block"
kit = "asap7"

# About 25,000 placed cells planned for each tile; the ceiling is twice that.
cells = 50000

[limits]
# 3% static drop per rail in all, of which the tile takes 0.25% and the top 2.75%.
ir_drop_pct = 0.25

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.937
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Outline frozen with the RTL: 108.0 x 54.0 um, which gives the tile 58% utilization.
[[goal]]
figure = "die_area_um2"
max = 5833
