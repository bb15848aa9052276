# mta_tile constraints (ps, fF)

if {![info exists clock_period]} {
  set clock_period 937
}

# Core clock
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Neighbour interfaces
# Every input is launched by a register in a neighbouring tile or in the top, and every output
# is a register output. A sender may take 300 ps from its clock to its pin, and the channel
# and the tile-to-tile skew another 30 ps, which gives the 330 ps input budget. The same 300 ps
# for our own outputs leaves 937 - 28 - 300 = 609 ps outside.
# Hold: a sender's flop gives at least 30 ps of clock-to-QN at FF. Less 20 ps of tile-to-tile
# skew and 27 ps of OCV on the unshared tree, the input minimum is -17 ps, so every input
# carries its hold margin inside the tile.
source /opt/signoff/sdc.tcl
set clock_reference [at_mean_arrival clk]
set data_inputs [all_inputs -no_clocks]
set_input_delay {*}$clock_reference -max 330 $data_inputs
set_input_delay {*}$clock_reference -min -17 $data_inputs
set_output_delay {*}$clock_reference -max 609 [all_outputs]
set_output_delay {*}$clock_reference -min 0 [all_outputs]
