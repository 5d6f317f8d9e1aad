name,figure,value
ifec_lane,bench_decoder_occupancy_pct,69.4
ifec_lane,bench_rx_latency_cycles,15.11
ifec_lane,bench_tx_latency_cycles,12.93
ifec_lane,bench_words_per_kcycle,1000
ifec_lane,cell_area_um2,7440.61
ifec_lane,core_area_um2,11072.3
ifec_lane,die_area_um2,11426.8
ifec_lane,excepted_endpoints,2632
ifec_lane,exceptions,37
ifec_lane,hold_slack_ns,0.007135
ifec_lane,max_delays_ns,4.3
ifec_lane,period_ns,0.8889
ifec_lane,power_mw,27.1543
ifec_lane,setup_slack_ns,0.024291
ifec_lane,synth_cells,37324
ifec_lane,timed_endpoints,56948
ifec_lane,wire_length_um,317761
