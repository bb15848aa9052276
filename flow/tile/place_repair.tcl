# Setup repair on the placed netlist

# The stock flow repairs setup only once the tree is built. We repair here with placement
# parasitics, so the bus registers' long QN nets are buffered and sized before legalization.
source $::env(PROJECT_ROOT)/flow/common/repair_cells.tcl
estimate_parasitics -placement
repair_timing_helper -setup
