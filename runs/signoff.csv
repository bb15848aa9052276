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
mta_top,bench_outer_products_per_cycle,1
mta_top,bench_read_latency_cycles,12
mta_top,cell_area_um2,4194.64
mta_top,core_area_um2,83880.5
mta_top,die_area_um2,85141.2
mta_top,excepted_endpoints,6294
mta_top,exceptions,12
mta_top,hold_slack_ns,-0.012685
mta_top,max_delays_ns,10.937
mta_top,period_ns,0.937
mta_top,power_mw,181.84
mta_top,setup_slack_ns,-0.021428
mta_top,synth_cells,22037
mta_top,timed_endpoints,25028
mta_top,wire_length_um,511855
