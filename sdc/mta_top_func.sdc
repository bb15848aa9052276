# mta_top functional mode

# Scan enable held low
set_case_analysis 0 [get_ports scan_en]

source sdc/mta_top.sdc
