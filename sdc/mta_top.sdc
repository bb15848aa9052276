# mta_top constraints (ps, fF)

if {![info exists clock_period]} {
  set clock_period 937
}

# Clocks
create_clock -name clk -period $clock_period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have only a typical view, so they carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set ring_reference [at_mean_arrival ring_clk]

# Issue port
set issue_inputs [get_ports {issue_valid issue_op[*] issue_row_data[*] issue_col_data[*]}]
set_input_delay {*}$core_reference -max 420 $issue_inputs
set_input_delay {*}$core_reference -min 0 $issue_inputs
set_output_delay {*}$core_reference -max 420 [get_ports issue_ready]
set_output_delay {*}$core_reference -min 0 [get_ports issue_ready]

# Result port
set_input_delay {*}$core_reference -max 375 [get_ports result_ready]
set_input_delay {*}$core_reference -min 0 [get_ports result_ready]
set_output_delay {*}$core_reference -max 375 [get_ports {result_valid result_data[*]}]
set_output_delay {*}$core_reference -min 0 [get_ports {result_valid result_data[*]}]

# Register ring
set_input_delay {*}$ring_reference -max 5000 [get_ports {ring_in[*]}]
set_input_delay {*}$ring_reference -min 0 [get_ports {ring_in[*]}]
set_output_delay {*}$ring_reference -max 5000 [get_ports {ring_out[*]}]
set_output_delay {*}$ring_reference -min 0 [get_ports {ring_out[*]}]

# Scan
# Chains 0 to 9 shift on clk and chain 10 on ring_clk, and the tester gets half of each
# clock's period on either side. scan_en is timed against clk alone: against ring_clk as well,
# its paths into the clk registers would count as ring crossings and carry the ring's 5 ns.
set core_scan_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set core_scan_budget [expr {$clock_period / 2}]
set_input_delay {*}$core_reference -max $core_scan_budget $core_scan_in
set_input_delay {*}$core_reference -min 0 $core_scan_in
set_output_delay {*}$core_reference -max $core_scan_budget $core_scan_out
set_output_delay {*}$core_reference -min 0 $core_scan_out

# In the flow scan_en is left free, so that shift paths get hold repair. It changes only
# between shift cycles, which run at 100 MHz, so the flow gives it ten core periods to
# reach every flop of both clocks, and keeps its hold checks. Both sign-off modes hold it
# constant.
if {![info exists scan_enable_held]} {
  set_max_delay [expr {10 * $clock_period}] -from [get_ports scan_en]
}

# The tiles' scan_in pins bind for setup in no mode: in func they are false (see
# sdc/mta_top_func.sdc, proved by make check-scan-in-reach) and in shift the period is 10 ns.
# Timed against the core period in the flow, they sent repair after top run 33's scan entry
# paths (-158.8 ps over about 300 um) for nothing, so the flow gives them the shift period.
# Hold stays. Sign-off's modes do not take this.
if {![info exists scan_enable_held]} {
  set_max_delay [expr {10 * $clock_period}] -to [get_pins u_tile_r*_c*/scan_in*]
}

# The SRAMs' pins get 25 ps more setup and hold uncertainty in the flow once the tree is
# built, where hold repair starts. Sign-off's modes do not take this. The flow repaired both
# to its margins, yet on routed, extracted parasitics sign-off found hold -11.6 and -12.7 ps
# at FF on about 100 of the op queue's write-data pins and setup -12.9 and -21.4 ps at SS on
# queue write pointers into the SRAMs' write data (top runs 33 and 34): the SRAMs' clock pins
# come out later against the queue registers than the flow estimates, and the SRAMs' view
# is typical only. Set on the SRAMs' clock pins, it replaces the clock's own uncertainty for
# the paths that those pins capture.
if {![info exists scan_enable_held] && [info exists ::clock_tree_built]} {
  set_clock_uncertainty -setup [expr {28 + 25}] [get_pins *u_ram/clk]
  set_clock_uncertainty -hold [expr {8 + 25}] [get_pins *u_ram/clk]
}

# Two more classes where sign-off's routed figure fell short of what the flow had repaired
# to on global route's parasitics (top run 40), each given the shortfall and a few ps more
# on its capture pins, in the flow only, in the same way. (A third, 30 ps more hold on the
# collector registers that take the tiles' rd_out pins, cleared that class at sign-off in
# top run 41 but took hold buffers to 9.72% of cell area, over the 8% limit, and global
# route's hold repair to 8,592 s; it is taken out again.)
# - the issue entry, which takes the issue ports: hold at SS -7.8 ps on 8 endpoints, against
#   +10 ps after repair; 15 ps more hold;
# - the issue clock gate, whose enable is the issue_valid port: setup at SS -15.9 ps on its
#   enable, against +0.17 ps after repair; 25 ps more setup.
if {![info exists scan_enable_held] && [info exists ::clock_tree_built]} {
  foreach {kind extra pattern} {
    hold 15 {issue_entry*/CLK}
    setup 25 {u_issue_gate.u_icg*/CLK}
  } {
    set pins [get_pins -quiet $pattern]
    if {![llength $pins]} {
      error "mta_top.sdc: no pin matches $pattern"
    }
    set base [expr {$kind eq "setup" ? 28 : 8}]
    set_clock_uncertainty -$kind [expr {$base + $extra}] $pins
  }
}

set_input_delay {*}$ring_reference -max 5000 [get_ports {scan_in[10]}]
set_input_delay {*}$ring_reference -min 0 [get_ports {scan_in[10]}]
set_output_delay {*}$ring_reference -max 5000 [get_ports {scan_out[10]}]
set_output_delay {*}$ring_reference -min 0 [get_ports {scan_out[10]}]

# Resets
# rst_n and ring_rst_n are asynchronous and reach only their reset synchronizers, which clear
# at once and release on their own clock. We bound each like a crossing, to one core period,
# so the synchronizer and the port gates behind it have cleared by the next core edge, and
# drop hold, which an asynchronous edge does not have.
set_input_delay {*}$core_reference 0 [get_ports rst_n]
set_max_delay $clock_period -from [get_ports rst_n] -ignore_clock_latency
set_false_path -hold -from [get_ports rst_n]
set_input_delay {*}$ring_reference 0 [get_ports ring_rst_n]
set_max_delay $clock_period -from [get_ports ring_rst_n] -ignore_clock_latency
set_false_path -hold -from [get_ports ring_rst_n]

# Core and ring crossings
# Every crossing is a request and acknowledge through two-flop synchronizers, with the data
# held still until the far side acknowledges. One core period bounds each path between the
# clocks, so the held data has settled before the synchronized request can use it; hold is
# dropped, since the two clocks have no fixed phase.
set_max_delay $clock_period -from [get_clocks clk] -to [get_clocks ring_clk] -ignore_clock_latency
set_max_delay $clock_period -from [get_clocks ring_clk] -to [get_clocks clk] -ignore_clock_latency
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]


# Held fields of the crossings: their own file, which the flow reads again after the scan swap.
# The flow reads a copy of this file in its results folder, and names the project's root;
# sign-off and the own checks run from that root.
if {[info exists ::env(PROJECT_ROOT)]} {
  source $::env(PROJECT_ROOT)/sdc/mta_top_held.sdc
} else {
  source sdc/mta_top_held.sdc
}
