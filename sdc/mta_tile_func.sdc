# mta_tile functional mode

# Scan shift is held off in the functional mode
set_case_analysis 0 [get_ports scan_en]

source sdc/mta_tile.sdc
