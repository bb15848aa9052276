name,figure,value
mta_tile,bench_outer_products_per_cycle,1
mta_tile,bench_read_latency_cycles,12
mta_tile,cell_area_um2,3150.27
mta_tile,core_area_um2,5486.75
mta_tile,die_area_um2,5832
mta_tile,excepted_endpoints,0
mta_tile,exceptions,2
mta_tile,hold_slack_ns,0.000664
mta_tile,period_ns,0.937
mta_tile,power_mw,11.3558
mta_tile,setup_slack_ns,0.01677
mta_tile,synth_cells,21542
mta_tile,timed_endpoints,7976
mta_tile,wire_length_um,97585.2
