# Setup repair on the placed netlist

# The stock flow repairs setup only once the tree is built; we repair with placement
# parasitics too, so long bus nets are buffered and sized before legalization.
source $::env(PROJECT_ROOT)/flow/common/repair_cells.tcl
estimate_parasitics -placement
repair_timing_helper -setup
