name,figure,value
heron_sdirx,bench_cycles,16000
heron_sdirx,bench_lane_fill_pct,55
heron_sdirx,bench_latency_cycles,13
heron_sdirx,cell_area_um2,941463
heron_sdirx,core_area_um2,2.68864e+06
heron_sdirx,die_area_um2,2.76001e+06
heron_sdirx,die_aspect,1.19529
heron_sdirx,excepted_endpoints,15516
heron_sdirx,exceptions,10
heron_sdirx,hold_slack_ns,0.098719
heron_sdirx,max_delays_ns,47.272
heron_sdirx,period_ns,7.272
heron_sdirx,power_mw,74.4901
heron_sdirx,setup_slack_ns,0.725393
heron_sdirx,synth_cells,46401
heron_sdirx,timed_endpoints,47352
heron_sdirx,wire_length_um,3.32209e+06
heron_sdirx8,bench_cycles,16000
heron_sdirx8,bench_lane_fill_pct,55
heron_sdirx8,bench_latency_cycles,13
heron_sdirx8,cell_area_um2,1.29662e+06
heron_sdirx8,core_area_um2,3.64353e+06
heron_sdirx8,die_area_um2,3.72653e+06
heron_sdirx8,die_aspect,1.19588
heron_sdirx8,excepted_endpoints,20594
heron_sdirx8,exceptions,10
heron_sdirx8,hold_slack_ns,0.097499
heron_sdirx8,max_delays_ns,47.272
heron_sdirx8,period_ns,7.272
heron_sdirx8,power_mw,104.958
heron_sdirx8,setup_slack_ns,1.0395
heron_sdirx8,synth_cells,63647
heron_sdirx8,timed_endpoints,63668
heron_sdirx8,wire_length_um,4.29769e+06
heron_sdirx_revb,bench_cycles,16000
heron_sdirx_revb,bench_lane_fill_pct,55
heron_sdirx_revb,bench_latency_cycles,13
heron_sdirx_revb,cell_area_um2,963755
heron_sdirx_revb,cells_moved_pct,0.928542
heron_sdirx_revb,core_area_um2,2.68864e+06
heron_sdirx_revb,die_area_um2,2.76001e+06
heron_sdirx_revb,die_aspect,1.19529
heron_sdirx_revb,excepted_endpoints,15528
heron_sdirx_revb,exceptions,10
heron_sdirx_revb,hold_slack_ns,0.099508
heron_sdirx_revb,max_delays_ns,47.272
heron_sdirx_revb,period_ns,7.272
heron_sdirx_revb,power_mw,74.8972
heron_sdirx_revb,setup_slack_ns,0.082379
heron_sdirx_revb,synth_cells,46857
heron_sdirx_revb,timed_endpoints,47388
heron_sdirx_revb,wire_length_um,3.5457e+06
