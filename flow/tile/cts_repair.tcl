# Timing repair against the built tree

# Port budgets count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC_FILE)
estimate_parasitics -placement

source $::env(PROJECT_ROOT)/flow/common/repair_cells.tcl
repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
