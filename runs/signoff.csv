name,figure,value
ifec_lane,bench_decoder_occupancy_pct,69.4
ifec_lane,bench_rx_latency_cycles,15.05
ifec_lane,bench_tx_latency_cycles,12.93
ifec_lane,bench_words_per_kcycle,1000
ifec_lane,cell_area_um2,7642.33
ifec_lane,core_area_um2,11358.4
ifec_lane,die_area_um2,11664.5
ifec_lane,excepted_endpoints,2632
ifec_lane,exceptions,37
ifec_lane,hold_slack_ns,0.007121
ifec_lane,max_delays_ns,4.3
ifec_lane,period_ns,0.8889
ifec_lane,power_mw,30.3915
ifec_lane,setup_slack_ns,0.031227
ifec_lane,synth_cells,38661
ifec_lane,timed_endpoints,58106
ifec_lane,wire_length_um,333666
ifec_top,bench_decoder_occupancy_pct,69.4
ifec_top,bench_rx_latency_cycles,15.05
ifec_top,bench_tx_latency_cycles,12.93
ifec_top,bench_words_per_kcycle,1000
ifec_top,cell_area_um2,2578.08
ifec_top,core_area_um2,135158
ifec_top,die_area_um2,135202
ifec_top,excepted_endpoints,1195
ifec_top,exceptions,19
ifec_top,hold_slack_ns,0.016626
ifec_top,max_delays_ns,6.327
ifec_top,period_ns,0.8889
ifec_top,power_mw,558.076
ifec_top,setup_slack_ns,0.081917
ifec_top,synth_cells,5433
ifec_top,timed_endpoints,33761
ifec_top,wire_length_um,658535
ifec_top_eco1,bench_decoder_occupancy_pct,69.4
ifec_top_eco1,bench_rx_latency_cycles,15.05
ifec_top_eco1,bench_tx_latency_cycles,12.93
ifec_top_eco1,bench_words_per_kcycle,1000
ifec_top_eco1,cell_area_um2,2543.06
ifec_top_eco1,core_area_um2,135158
ifec_top_eco1,die_area_um2,135202
ifec_top_eco1,excepted_endpoints,1195
ifec_top_eco1,exceptions,19
ifec_top_eco1,hold_slack_ns,0.009282
ifec_top_eco1,max_delays_ns,6.327
ifec_top_eco1,period_ns,0.8889
ifec_top_eco1,power_mw,561.383
ifec_top_eco1,setup_slack_ns,0.08504
ifec_top_eco1,synth_cells,5433
ifec_top_eco1,timed_endpoints,33761
ifec_top_eco1,wire_length_um,638780
