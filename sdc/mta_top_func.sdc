# mta_top functional mode

# Scan enable held low
set_case_analysis 0 [get_ports scan_en]
set scan_enable_held 1

source sdc/mta_top.sdc
