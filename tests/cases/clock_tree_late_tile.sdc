# Deliberate test bug: the root clock buffer of u_tile_r0_c1 derated fourfold, so that tile's
# registers lag their neighbours by well over the 20 ps goal
# Usage: make check-clock-tree CHECK_SDC=tests/cases/clock_tree_late_tile.sdc

source sdc/mta_top_func.sdc
set_timing_derate -early -cell_delay 4.0 [get_cells u_tile_r0_c1/clkbuf_0_clk]
set_timing_derate -late -cell_delay 4.0 [get_cells u_tile_r0_c1/clkbuf_0_clk]
