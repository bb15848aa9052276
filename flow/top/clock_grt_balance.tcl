# Gated branches balanced on a trial global route, at the end of the tree stage

# The tree stage balances the gated branches on placement parasitics. Global route then
# takes some tree nets far round the congested columns beside the SRAMs: in top run 41,
# clknet_2_1_0_clk, 92 um between its pins, went 261 um round the south-west SRAMs, and the
# result gate's branch, balanced at the tree stage, reached its registers at 581 ps against a
# port register mean of 443 ps (port skew 102 ps at sign-off, limit 46.85 ps); the issue
# gate's branch came 45 ps late, and the issue ports' hold missed by 18 ps. Here the design
# is routed globally once, as the route stage will route it (its layer adjustments from
# global_route_pre.tcl), and on those parasitics the clock fixes of the routed-database ECO
# (eco_clock.tcl) run: delay buffers move ahead of clock gates whose enable misses setup, and
# late gated branches lose delay buffers and early ones gain them against the tiles' register
# mean. The route itself is dropped; the route stage routes the changed tree anew.
#
# The same fixes inside the route stage, ahead of its timing repair, stopped the repair at
# EST-0104 (inconsistent parasitics state) after the database edits, and through the resizer
# (remove_buffers) the router crashed in removeNet; the tree stage has no timing repair after
# this point.
#
# The target is the tiles' register mean estimated as the tree stage's balance does it, on
# placement parasitics with the array branch's own wire RC: global route takes the array
# branch at default width, while its routed wires follow the wide guides drawn after the
# route stage's repair (clock_guides.tcl). On run 41's tree that estimate gave 433.0 ps, the
# trial global route 491.7 ps, and the routed tiles 420.0 ps (pin arrival plus the tile
# tree's 215.8 ps).

source $::env(PROJECT_ROOT)/flow/top/eco_clock.tcl
source $::env(PROJECT_ROOT)/flow/top/global_route_pre.tcl

set_wire_rc -clock -resistance [lindex $::env(TOP_ARRAY_WIRE_RC) 0] \
  -capacitance [lindex $::env(TOP_ARRAY_WIRE_RC) 1]
estimate_parasitics -placement
set grt_balance_target [::eco_tile_register_mean]
set_wire_rc -clock -resistance [lindex $::env(TOP_CLOCK_WIRE_RC) 0] \
  -capacitance [lindex $::env(TOP_CLOCK_WIRE_RC) 1]

pin_access
global_route -congestion_iterations 12 -allow_congestion
estimate_parasitics -global_routing
utl::info FLW 912 [format "Trial global route: the tiles' register mean %.1f ps (placement estimate with the array's wire RC), %.1f ps on the trial route" \
  $grt_balance_target [::eco_tile_register_mean]]

::eco_gate_enable_setup $::env(ECO_SETUP_SLACK_MARGIN)
::eco_branch_rebalance $::env(ECO_BRANCH_TOLERANCE_PS) 25 BUFx4_ASAP7_75t_L $grt_balance_target

detailed_placement
check_placement -verbose
