name,figure,value
gau,bench_descriptors_per_kcycle,1000
gau,bench_in_order_latency_cycles,7
gau,bench_walk_1024_cycles,257
gau,cell_area_um2,7840.76
gau,core_area_um2,25136.8
gau,die_area_um2,26545.8
gau,excepted_endpoints,18
gau,exceptions,11
gau,hold_slack_ns,-0.070178
gau,max_delays_ns,1
gau,period_ns,1
gau,power_mw,92.7742
gau,setup_slack_ns,-0.090788
gau,synth_cells,47384
gau,timed_endpoints,44321
gau,wire_length_um,487852
