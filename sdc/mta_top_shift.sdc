# mta_top scan shift mode

# Both clocks at 100 MHz
set clock_period 10000

# Scan enable held high
set_case_analysis 1 [get_ports scan_en]
set scan_enable_held 1

source sdc/mta_top.sdc
