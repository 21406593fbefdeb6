name,figure,value
anqing_stt,bench_group_rate_pct,100
anqing_stt,bench_hit_latency_cycles,6
anqing_stt,bench_walk_rate_pct,100
anqing_stt,cell_area_um2,3666.11
anqing_stt,core_area_um2,154310
anqing_stt,die_area_um2,155686
anqing_stt,excepted_endpoints,164
anqing_stt,exceptions,9
anqing_stt,hold_slack_ns,0.011237
anqing_stt,max_delays_ns,1
anqing_stt,period_ns,1
anqing_stt,power_mw,347.406
anqing_stt,setup_slack_ns,0.012681
anqing_stt,synth_cells,14373
anqing_stt,timed_endpoints,37468
anqing_stt,wire_length_um,269536
stt_part,bench_group_rate_pct,100
stt_part,bench_hit_latency_cycles,6
stt_part,bench_walk_rate_pct,100
stt_part,cell_area_um2,4579.02
stt_part,core_area_um2,16410.1
stt_part,die_area_um2,16969.7
stt_part,excepted_endpoints,0
stt_part,exceptions,3
stt_part,hold_slack_ns,0.012016
stt_part,period_ns,1
stt_part,power_mw,42.6281
stt_part,setup_slack_ns,0.097276
stt_part,synth_cells,22628
stt_part,timed_endpoints,30349
stt_part,wire_length_um,206026
