name,figure,value
gau,bench_descriptors_per_kcycle,1000
gau,bench_in_order_latency_cycles,8
gau,bench_walk_1024_cycles,257
gau,cell_area_um2,8041.32
gau,core_area_um2,25645.9
gau,die_area_um2,27068.9
gau,excepted_endpoints,18
gau,exceptions,12
gau,hold_slack_ns,0.000489
gau,max_delays_ns,1
gau,period_ns,1
gau,power_mw,91.9522
gau,setup_slack_ns,0.003486
gau,synth_cells,44677
gau,timed_endpoints,45366
gau,wire_length_um,504389
gau_b0,b0_added_cells_pct,0.170312
gau_b0,bench_descriptors_per_kcycle,1000
gau_b0,bench_in_order_latency_cycles,8
gau_b0,bench_walk_1024_cycles,257
gau_b0,cell_area_um2,8054.91
gau_b0,core_area_um2,25645.9
gau_b0,die_area_um2,27068.9
gau_b0,excepted_endpoints,18
gau_b0,exceptions,12
gau_b0,hold_slack_ns,0.002773
gau_b0,max_delays_ns,1
gau_b0,period_ns,1
gau_b0,power_mw,91.9539
gau_b0,setup_slack_ns,0.009913
gau_b0,synth_cells,52257
gau_b0,timed_endpoints,45366
gau_b0,wire_length_um,504478
