name,figure,value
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
