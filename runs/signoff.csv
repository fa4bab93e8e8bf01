name,figure,value
vtx_part,bench_cycles,6469
vtx_part,bench_hit_interval_cycles,1.818
vtx_part,bench_latency_margin_cycles,5
vtx_part,bench_peak_end_ns,53413
vtx_part,bench_peak_start_ns,10859
vtx_part,cell_area_um2,244752
vtx_part,core_area_um2,977686
vtx_part,die_area_um2,986580
vtx_part,excepted_endpoints,0
vtx_part,exceptions,1
vtx_part,hold_slack_ns,0.069031
vtx_part,period_ns,8.333
vtx_part,power_mw,50.0673
vtx_part,setup_slack_ns,0.463404
vtx_part,synth_cells,10797
vtx_part,timed_endpoints,12156
vtx_part,wire_length_um,833381
