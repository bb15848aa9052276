# Deliberate test bug: clk at 450 ps instead of 937 ps, so the hops between tiles fail setup
# Usage: make check-flat-timing CHECK_SDC=tests/cases/flat_timing_short_period.sdc

set clock_period 450
set_case_analysis 0 [get_ports scan_en]
source sdc/mta_top.sdc
