name,figure,value
anqing_stt,bench_group_rate_pct,100
anqing_stt,bench_hit_latency_cycles,6
anqing_stt,bench_walk_rate_pct,100
anqing_stt,cell_area_um2,3734.36
anqing_stt,core_area_um2,154310
anqing_stt,die_area_um2,155686
anqing_stt,excepted_endpoints,164
anqing_stt,exceptions,9
anqing_stt,hold_slack_ns,0.004554
anqing_stt,max_delays_ns,1
anqing_stt,period_ns,1
anqing_stt,power_mw,347.146
anqing_stt,setup_slack_ns,0.020929
anqing_stt,synth_cells,14342
anqing_stt,timed_endpoints,37468
anqing_stt,wire_length_um,266444
anqing_stt-eco,bench_group_rate_pct,100
anqing_stt-eco,bench_hit_latency_cycles,6
anqing_stt-eco,bench_walk_rate_pct,100
anqing_stt-eco,cell_area_um2,3734.36
anqing_stt-eco,core_area_um2,154310
anqing_stt-eco,die_area_um2,155686
anqing_stt-eco,excepted_endpoints,164
anqing_stt-eco,exceptions,9
anqing_stt-eco,hold_slack_ns,0.004554
anqing_stt-eco,max_delays_ns,1
anqing_stt-eco,period_ns,1
anqing_stt-eco,power_mw,347.174
anqing_stt-eco,setup_slack_ns,0.020929
anqing_stt-eco,synth_cells,14342
anqing_stt-eco,timed_endpoints,37468
anqing_stt-eco,wire_length_um,266444
stt_part,bench_group_rate_pct,100
stt_part,bench_hit_latency_cycles,6
stt_part,bench_walk_rate_pct,100
stt_part,cell_area_um2,4635.7
stt_part,core_area_um2,16410.1
stt_part,die_area_um2,16969.7
stt_part,excepted_endpoints,0
stt_part,exceptions,3
stt_part,hold_slack_ns,0.012412
stt_part,period_ns,1
stt_part,power_mw,42.6075
stt_part,setup_slack_ns,0.093469
stt_part,synth_cells,22802
stt_part,timed_endpoints,30349
stt_part,wire_length_um,219254
stt_part-eco,bench_group_rate_pct,100
stt_part-eco,bench_hit_latency_cycles,6
stt_part-eco,bench_walk_rate_pct,100
stt_part-eco,cell_area_um2,4654.66
stt_part-eco,core_area_um2,16410.1
stt_part-eco,die_area_um2,16969.7
stt_part-eco,eco_changed_cells,163
stt_part-eco,excepted_endpoints,0
stt_part-eco,exceptions,3
stt_part-eco,hold_slack_ns,0.012412
stt_part-eco,period_ns,1
stt_part-eco,power_mw,42.611
stt_part-eco,setup_slack_ns,0.092784
stt_part-eco,synth_cells,31913
stt_part-eco,timed_endpoints,30349
stt_part-eco,wire_length_um,221088
