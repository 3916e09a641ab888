name,figure,value
rudp_channel,bench_intake_rate_pct,100
rudp_channel,bench_short_15_rate_pct,100
rudp_channel,bench_short_1_rate_pct,35.45
rudp_channel,bench_short_8_rate_pct,82.39
rudp_channel,bench_unbalanced_rate_pct,33.36
rudp_channel,bench_workload_from_ns,50800
rudp_channel,bench_workload_to_ns,251799
rudp_channel,cell_area_um2,257902
rudp_channel,core_area_um2,1.05243e+06
rudp_channel,die_area_um2,1.09678e+06
rudp_channel,excepted_endpoints,0
rudp_channel,exceptions,3
rudp_channel,hold_slack_ns,0.034373
rudp_channel,period_ns,8.333
rudp_channel,power_mw,4.97284
rudp_channel,setup_slack_ns,0.235301
rudp_channel,synth_cells,8991
rudp_channel,timed_endpoints,13643
rudp_channel,wire_length_um,989875
rudp_channel_1k,bench_intake_rate_pct,100
rudp_channel_1k,bench_short_15_rate_pct,100
rudp_channel_1k,bench_short_1_rate_pct,35.45
rudp_channel_1k,bench_short_8_rate_pct,82.39
rudp_channel_1k,bench_unbalanced_rate_pct,33.36
rudp_channel_1k,bench_workload_from_ns,50800
rudp_channel_1k,bench_workload_to_ns,251799
rudp_channel_1k,cell_area_um2,245120
rudp_channel_1k,core_area_um2,976984
rudp_channel_1k,die_area_um2,1.01981e+06
rudp_channel_1k,excepted_endpoints,0
rudp_channel_1k,exceptions,3
rudp_channel_1k,hold_slack_ns,0.048194
rudp_channel_1k,period_ns,8.333
rudp_channel_1k,power_mw,5.36586
rudp_channel_1k,setup_slack_ns,0.11018
rudp_channel_1k,synth_cells,8840
rudp_channel_1k,timed_endpoints,13107
rudp_channel_1k,wire_length_um,853101
rudp_sender,bench_intake_rate_pct,100
rudp_sender,bench_short_15_rate_pct,100
rudp_sender,bench_short_1_rate_pct,35.45
rudp_sender,bench_short_8_rate_pct,82.39
rudp_sender,bench_unbalanced_rate_pct,33.36
rudp_sender,bench_workload_from_ns,50800
rudp_sender,bench_workload_to_ns,251799
rudp_sender,cell_area_um2,212597
rudp_sender,core_area_um2,5.78854e+06
rudp_sender,die_area_um2,5.9116e+06
rudp_sender,excepted_endpoints,5612
rudp_sender,exceptions,10
rudp_sender,hold_slack_ns,0.066269
rudp_sender,max_delays_ns,50.333
rudp_sender,period_ns,8.333
rudp_sender,power_mw,53.8973
rudp_sender,setup_slack_ns,0.518454
rudp_sender,synth_cells,4934
rudp_sender,timed_endpoints,11290
rudp_sender,wire_length_um,2.30666e+06
rudp_sender_1k,bench_intake_rate_pct,100
rudp_sender_1k,bench_short_15_rate_pct,100
rudp_sender_1k,bench_short_1_rate_pct,35.45
rudp_sender_1k,bench_short_8_rate_pct,82.39
rudp_sender_1k,bench_unbalanced_rate_pct,33.36
rudp_sender_1k,bench_workload_from_ns,50800
rudp_sender_1k,bench_workload_to_ns,251799
rudp_sender_1k,cell_area_um2,209654
rudp_sender_1k,core_area_um2,5.47308e+06
rudp_sender_1k,die_area_um2,5.59462e+06
rudp_sender_1k,excepted_endpoints,5612
rudp_sender_1k,exceptions,10
rudp_sender_1k,hold_slack_ns,0.083125
rudp_sender_1k,max_delays_ns,50.333
rudp_sender_1k,period_ns,8.333
rudp_sender_1k,power_mw,54.7872
rudp_sender_1k,setup_slack_ns,0.794314
rudp_sender_1k,synth_cells,4940
rudp_sender_1k,timed_endpoints,11272
rudp_sender_1k,wire_length_um,2.22727e+06
rudp_sender_eco,bench_intake_rate_pct,100
rudp_sender_eco,bench_short_15_rate_pct,100
rudp_sender_eco,bench_short_1_rate_pct,35.45
rudp_sender_eco,bench_short_8_rate_pct,82.39
rudp_sender_eco,bench_unbalanced_rate_pct,33.36
rudp_sender_eco,bench_workload_from_ns,50800
rudp_sender_eco,bench_workload_to_ns,251799
rudp_sender_eco,cell_area_um2,199038
rudp_sender_eco,core_area_um2,5.78854e+06
rudp_sender_eco,die_area_um2,5.9116e+06
rudp_sender_eco,excepted_endpoints,5612
rudp_sender_eco,exceptions,10
rudp_sender_eco,hold_slack_ns,0.094979
rudp_sender_eco,max_delays_ns,50.333
rudp_sender_eco,period_ns,8.333
rudp_sender_eco,power_mw,70.2523
rudp_sender_eco,setup_slack_ns,0.512395
rudp_sender_eco,synth_cells,4819
rudp_sender_eco,timed_endpoints,11120
rudp_sender_eco,wire_length_um,2.03854e+06
