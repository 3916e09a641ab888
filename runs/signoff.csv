name,figure,value
rudp_channel,bench_intake_rate_pct,100
rudp_channel,bench_short_15_rate_pct,100
rudp_channel,bench_short_1_rate_pct,35.45
rudp_channel,bench_short_8_rate_pct,82.39
rudp_channel,bench_unbalanced_rate_pct,33.36
rudp_channel,bench_workload_from_ns,50800
rudp_channel,bench_workload_to_ns,251799
rudp_channel,cell_area_um2,257810
rudp_channel,core_area_um2,1.05243e+06
rudp_channel,die_area_um2,1.09678e+06
rudp_channel,excepted_endpoints,0
rudp_channel,exceptions,3
rudp_channel,hold_slack_ns,0.072975
rudp_channel,period_ns,8.333
rudp_channel,power_mw,4.93769
rudp_channel,setup_slack_ns,0.251458
rudp_channel,synth_cells,9001
rudp_channel,timed_endpoints,13641
rudp_channel,wire_length_um,1.00021e+06
rudp_channel_1k,bench_intake_rate_pct,100
rudp_channel_1k,bench_short_15_rate_pct,100
rudp_channel_1k,bench_short_1_rate_pct,35.45
rudp_channel_1k,bench_short_8_rate_pct,82.39
rudp_channel_1k,bench_unbalanced_rate_pct,33.36
rudp_channel_1k,bench_workload_from_ns,50800
rudp_channel_1k,bench_workload_to_ns,251799
rudp_channel_1k,cell_area_um2,243839
rudp_channel_1k,core_area_um2,976984
rudp_channel_1k,die_area_um2,1.01981e+06
rudp_channel_1k,excepted_endpoints,0
rudp_channel_1k,exceptions,3
rudp_channel_1k,hold_slack_ns,0.046936
rudp_channel_1k,period_ns,8.333
rudp_channel_1k,power_mw,5.44571
rudp_channel_1k,setup_slack_ns,0.177316
rudp_channel_1k,synth_cells,8872
rudp_channel_1k,timed_endpoints,13101
rudp_channel_1k,wire_length_um,846664
rudp_channel_1k_eco,bench_intake_rate_pct,100
rudp_channel_1k_eco,bench_short_15_rate_pct,100
rudp_channel_1k_eco,bench_short_1_rate_pct,35.45
rudp_channel_1k_eco,bench_short_8_rate_pct,82.39
rudp_channel_1k_eco,bench_unbalanced_rate_pct,33.36
rudp_channel_1k_eco,bench_workload_from_ns,50800
rudp_channel_1k_eco,bench_workload_to_ns,251799
rudp_channel_1k_eco,cell_area_um2,243839
rudp_channel_1k_eco,core_area_um2,976984
rudp_channel_1k_eco,die_area_um2,1.01981e+06
rudp_channel_1k_eco,excepted_endpoints,0
rudp_channel_1k_eco,exceptions,3
rudp_channel_1k_eco,hold_slack_ns,0.046952
rudp_channel_1k_eco,period_ns,8.333
rudp_channel_1k_eco,power_mw,5.44601
rudp_channel_1k_eco,setup_slack_ns,0.177263
rudp_channel_1k_eco,synth_cells,8840
rudp_channel_1k_eco,timed_endpoints,13104
rudp_channel_1k_eco,wire_length_um,847411
rudp_channel_eco,bench_intake_rate_pct,100
rudp_channel_eco,bench_short_15_rate_pct,100
rudp_channel_eco,bench_short_1_rate_pct,35.45
rudp_channel_eco,bench_short_8_rate_pct,82.39
rudp_channel_eco,bench_unbalanced_rate_pct,33.36
rudp_channel_eco,bench_workload_from_ns,50800
rudp_channel_eco,bench_workload_to_ns,251799
rudp_channel_eco,cell_area_um2,257810
rudp_channel_eco,core_area_um2,1.05243e+06
rudp_channel_eco,die_area_um2,1.09678e+06
rudp_channel_eco,excepted_endpoints,0
rudp_channel_eco,exceptions,3
rudp_channel_eco,hold_slack_ns,0.073079
rudp_channel_eco,period_ns,8.333
rudp_channel_eco,power_mw,4.93869
rudp_channel_eco,setup_slack_ns,0.251237
rudp_channel_eco,synth_cells,8991
rudp_channel_eco,timed_endpoints,13644
rudp_channel_eco,wire_length_um,1.00134e+06
rudp_sender,bench_intake_rate_pct,100
rudp_sender,bench_short_15_rate_pct,100
rudp_sender,bench_short_1_rate_pct,35.45
rudp_sender,bench_short_8_rate_pct,82.39
rudp_sender,bench_unbalanced_rate_pct,33.36
rudp_sender,bench_workload_from_ns,50800
rudp_sender,bench_workload_to_ns,251799
rudp_sender,cell_area_um2,204222
rudp_sender,core_area_um2,5.78854e+06
rudp_sender,die_area_um2,5.9116e+06
rudp_sender,excepted_endpoints,5612
rudp_sender,exceptions,10
rudp_sender,hold_slack_ns,0.068574
rudp_sender,max_delays_ns,50.333
rudp_sender,period_ns,8.333
rudp_sender,power_mw,51.7161
rudp_sender,setup_slack_ns,1.06995
rudp_sender,synth_cells,4960
rudp_sender,timed_endpoints,11156
rudp_sender,wire_length_um,2.06249e+06
rudp_sender_1k,bench_intake_rate_pct,100
rudp_sender_1k,bench_short_15_rate_pct,100
rudp_sender_1k,bench_short_1_rate_pct,35.45
rudp_sender_1k,bench_short_8_rate_pct,82.39
rudp_sender_1k,bench_unbalanced_rate_pct,33.36
rudp_sender_1k,bench_workload_from_ns,50800
rudp_sender_1k,bench_workload_to_ns,251799
rudp_sender_1k,cell_area_um2,206724
rudp_sender_1k,core_area_um2,5.47308e+06
rudp_sender_1k,die_area_um2,5.59462e+06
rudp_sender_1k,excepted_endpoints,5612
rudp_sender_1k,exceptions,10
rudp_sender_1k,hold_slack_ns,0.086171
rudp_sender_1k,max_delays_ns,50.333
rudp_sender_1k,period_ns,8.333
rudp_sender_1k,power_mw,55.1991
rudp_sender_1k,setup_slack_ns,0.029231
rudp_sender_1k,synth_cells,4909
rudp_sender_1k,timed_endpoints,11156
rudp_sender_1k,wire_length_um,2.26229e+06
rudp_sender_1k_eco,bench_intake_rate_pct,100
rudp_sender_1k_eco,bench_short_15_rate_pct,100
rudp_sender_1k_eco,bench_short_1_rate_pct,35.45
rudp_sender_1k_eco,bench_short_8_rate_pct,82.39
rudp_sender_1k_eco,bench_unbalanced_rate_pct,33.36
rudp_sender_1k_eco,bench_workload_from_ns,50800
rudp_sender_1k_eco,bench_workload_to_ns,251799
rudp_sender_1k_eco,cell_area_um2,206724
rudp_sender_1k_eco,core_area_um2,5.47308e+06
rudp_sender_1k_eco,die_area_um2,5.59462e+06
rudp_sender_1k_eco,excepted_endpoints,5612
rudp_sender_1k_eco,exceptions,10
rudp_sender_1k_eco,hold_slack_ns,0.086168
rudp_sender_1k_eco,max_delays_ns,50.333
rudp_sender_1k_eco,period_ns,8.333
rudp_sender_1k_eco,power_mw,55.2004
rudp_sender_1k_eco,setup_slack_ns,0.029214
rudp_sender_1k_eco,synth_cells,4888
rudp_sender_1k_eco,timed_endpoints,11156
rudp_sender_1k_eco,wire_length_um,2.26284e+06
rudp_sender_eco,bench_intake_rate_pct,100
rudp_sender_eco,bench_short_15_rate_pct,100
rudp_sender_eco,bench_short_1_rate_pct,35.45
rudp_sender_eco,bench_short_8_rate_pct,82.39
rudp_sender_eco,bench_unbalanced_rate_pct,33.36
rudp_sender_eco,bench_workload_from_ns,50800
rudp_sender_eco,bench_workload_to_ns,251799
rudp_sender_eco,cell_area_um2,204222
rudp_sender_eco,core_area_um2,5.78854e+06
rudp_sender_eco,die_area_um2,5.9116e+06
rudp_sender_eco,excepted_endpoints,5612
rudp_sender_eco,exceptions,10
rudp_sender_eco,hold_slack_ns,0.068581
rudp_sender_eco,max_delays_ns,50.333
rudp_sender_eco,period_ns,8.333
rudp_sender_eco,power_mw,51.7201
rudp_sender_eco,setup_slack_ns,1.07
rudp_sender_eco,synth_cells,4924
rudp_sender_eco,timed_endpoints,11156
rudp_sender_eco,wire_length_um,2.06297e+06
