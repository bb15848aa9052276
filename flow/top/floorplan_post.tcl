# Scan swap of the top, keeping the held-field bounds of the crossings
# The swap (flow/common/scan_swap.tcl) replaces each flop by a new instance of its scan twin.
# OpenSTA keeps an exception whose start registers were replaced with no start points, and
# write_sdc then writes it as a '-from' with nothing after it, which the next stage cannot
# read. The held-field bounds (sdc/mta_top_held.sdc) name such registers, so they are taken
# off before the swap and read again after it, onto the scan flops of the same names.
set held_sdc $::env(PROJECT_ROOT)/sdc/mta_top_held.sdc
source $held_sdc
sta::unset_path_exceptions -from [get_cells $held_ring_fields] -to [get_clocks clk]
sta::unset_path_exceptions -from [get_cells $held_core_fields] -to [get_clocks ring_clk]
source $::env(PROJECT_ROOT)/flow/common/scan_swap.tcl
source $held_sdc
