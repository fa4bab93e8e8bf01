name,figure,value
vtx_part,bench_cycles,6469
vtx_part,bench_hit_interval_cycles,1.818
vtx_part,bench_latency_margin_cycles,5
vtx_part,bench_peak_end_ns,53413
vtx_part,bench_peak_start_ns,10859
vtx_part,cell_area_um2,255364
vtx_part,core_area_um2,977686
vtx_part,die_area_um2,986580
vtx_part,excepted_endpoints,0
vtx_part,exceptions,2
vtx_part,hold_slack_ns,0.089701
vtx_part,period_ns,8.333
vtx_part,power_mw,50.9114
vtx_part,setup_slack_ns,0.073223
vtx_part,synth_cells,10856
vtx_part,timed_endpoints,13758
vtx_part,wire_length_um,855968
vtx_top,bench_cycles,6469
vtx_top,bench_hit_interval_cycles,1.818
vtx_top,bench_latency_margin_cycles,5
vtx_top,bench_peak_end_ns,53413
vtx_top,bench_peak_start_ns,10859
vtx_top,cell_area_um2,272341
vtx_top,core_area_um2,4.71091e+06
vtx_top,die_area_um2,4.73475e+06
vtx_top,excepted_endpoints,644
vtx_top,exceptions,12
vtx_top,hold_slack_ns,0.019307
vtx_top,max_delays_ns,62.333
vtx_top,period_ns,8.333
vtx_top,power_mw,213.695
vtx_top,setup_slack_ns,0.068408
vtx_top,synth_cells,8360
vtx_top,timed_endpoints,17559
vtx_top,wire_length_um,1.26596e+06
