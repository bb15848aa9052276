# mta_top: bound of the held fields of the core and ring crossings (ps), read by mta_top.sdc

# Held fields of the crossings
# The ring endpoint loads access_write, access_index, access_wdata and power_data only at the
# ring_clk edge that raises their request, and holds them until the acknowledge has returned.
# The core registers read them only at the clk edge after their two-flop synchronizer shows
# the request, two clk edges after the edge at which its first stage took it. A field
# launched with its request therefore has two core periods, less the skew between the
# synchronizer's first stage and the reading register and that register's setup time.
# 1.5 periods leaves half a period (468 ps) for those two; the whole top tree spreads its
# registers over 214.4 ps (top run 34). The same holds the other way: the core registers load
# access_rdata and access_error only at the clk edge that raises access_ack, and the endpoint
# reads them only after its two-flop synchronizer on ring_clk shows the acknowledge, two ring
# periods (20 ns) later. make check-crossing-held asserts both premises in simulation, on
# every test of the top's bench. With only the clocks' one-period bound (mta_top.sdc), the
# endpoint had to stay beside the core registers in the north strip, and every ring net then
# crossed the tile array unbuffered. The flow reads this file again after its scan swap
# (flow/top/floorplan_post.tcl), which replaces these registers by new instances.
set held_ring_fields {u_ring_endpoint.access_write* u_ring_endpoint.access_index* u_ring_endpoint.access_wdata* u_ring_endpoint.power_data*}
set held_core_fields {u_core_regs.access_rdata* u_core_regs.access_error*}
set held_bound [expr {1.5 * [get_property [get_clocks clk] period]}]
# Ring endpoint's held fields into the core registers
set_max_delay $held_bound -ignore_clock_latency -from [get_cells $held_ring_fields] -to [get_clocks clk]
# Core registers' answer into the ring endpoint
set_max_delay $held_bound -ignore_clock_latency -from [get_cells $held_core_fields] -to [get_clocks ring_clk]
