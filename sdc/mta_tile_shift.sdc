# mta_tile scan shift mode

# Scan shift holds scan_en high and runs the clock at 100 MHz
set clock_period 10000
set_case_analysis 1 [get_ports scan_en]

source sdc/mta_tile.sdc
