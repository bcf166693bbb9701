name,figure,value
xru_part,bench_cycles,1512
xru_part,bench_rx_latency_cycles,6
xru_part,bench_rx_words_per_lane_cycle,1
xru_part,bench_tx_words_per_lane_cycle,1
xru_part,bench_window_end_ns,901.565
xru_part,bench_window_start_ns,668.644
xru_part,cell_area_um2,3261.06
xru_part,core_area_um2,5916.71
xru_part,die_area_um2,6308.04
xru_part,excepted_endpoints,0
xru_part,exceptions,4
xru_part,hold_slack_ns,0.002168
xru_part,period_ns,0.943
xru_part,power_mw,15.7161
xru_part,setup_slack_ns,0.022109
xru_part,synth_cells,12977
xru_part,timed_endpoints,23966
xru_part,wire_length_um,103245
xru_top,bench_cycles,1516
xru_top,bench_rx_latency_cycles,6
xru_top,bench_rx_words_per_lane_cycle,1
xru_top,bench_tx_words_per_lane_cycle,1
xru_top,bench_window_end_ns,901.565
xru_top,bench_window_start_ns,668.644
xru_top,cell_area_um2,10170.8
xru_top,core_area_um2,160398
xru_top,die_area_um2,162500
xru_top,excepted_endpoints,114
xru_top,exceptions,13
xru_top,hold_slack_ns,0.006247
xru_top,max_delays_ns,10.943
xru_top,period_ns,0.943
xru_top,power_mw,372.522
xru_top,setup_slack_ns,0.038107
xru_top,synth_cells,18062
xru_top,timed_endpoints,75448
xru_top,wire_length_um,2.48856e+06
xru_top_eco1,bench_cycles,1516
xru_top_eco1,bench_rx_latency_cycles,6
xru_top_eco1,bench_rx_words_per_lane_cycle,1
xru_top_eco1,bench_tx_words_per_lane_cycle,1
xru_top_eco1,bench_window_end_ns,901.565
xru_top_eco1,bench_window_start_ns,668.644
xru_top_eco1,cell_area_um2,10142.2
xru_top_eco1,core_area_um2,160398
xru_top_eco1,die_area_um2,162500
xru_top_eco1,excepted_endpoints,114
xru_top_eco1,exceptions,17
xru_top_eco1,hold_slack_ns,0.009246
xru_top_eco1,max_delays_ns,10.943
xru_top_eco1,period_ns,0.943
xru_top_eco1,power_mw,370.913
xru_top_eco1,setup_slack_ns,0.0168
xru_top_eco1,synth_cells,17964
xru_top_eco1,timed_endpoints,75307
xru_top_eco1,wire_length_um,2.53239e+06
