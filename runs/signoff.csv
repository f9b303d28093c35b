name,figure,value
heron_sdirx,bench_cycles,16000
heron_sdirx,bench_lane_fill_pct,55
heron_sdirx,bench_latency_cycles,13
heron_sdirx,cell_area_um2,905219
heron_sdirx,core_area_um2,2.68864e+06
heron_sdirx,die_area_um2,2.76001e+06
heron_sdirx,excepted_endpoints,15064
heron_sdirx,exceptions,10
heron_sdirx,hold_slack_ns,0.042847
heron_sdirx,max_delays_ns,47.272
heron_sdirx,period_ns,7.272
heron_sdirx,power_mw,71.3124
heron_sdirx,setup_slack_ns,0.397749
heron_sdirx,synth_cells,44626
heron_sdirx,timed_endpoints,45996
heron_sdirx,wire_length_um,3.00736e+06
