# Deliberate test bug: 300 ps of hold uncertainty instead of 8 ps, so the hops between tiles fail hold
# Usage: make check-flat-timing CORNER=fast CHECK_SDC=tests/cases/flat_timing_hold_uncertainty.sdc

source sdc/mta_top_func.sdc
set_clock_uncertainty -hold 300 [all_clocks]
