name,figure,value
rudp_channel,bench_intake_rate_pct,100
rudp_channel,bench_short_15_rate_pct,100
rudp_channel,bench_short_1_rate_pct,35.45
rudp_channel,bench_short_8_rate_pct,82.39
rudp_channel,bench_unbalanced_rate_pct,33.36
rudp_channel,bench_workload_from_ns,50800
rudp_channel,bench_workload_to_ns,251799
rudp_channel,cell_area_um2,245730
rudp_channel,core_area_um2,1.05367e+06
rudp_channel,die_area_um2,1.09824e+06
rudp_channel,excepted_endpoints,0
rudp_channel,exceptions,4
rudp_channel,hold_slack_ns,0.054874
rudp_channel,period_ns,8.333
rudp_channel,power_mw,8.60412
rudp_channel,setup_slack_ns,0.250638
rudp_channel,synth_cells,8785
rudp_channel,timed_endpoints,10920
rudp_channel,wire_length_um,892628
rudp_sender,bench_intake_rate_pct,100
rudp_sender,bench_short_15_rate_pct,100
rudp_sender,bench_short_1_rate_pct,35.45
rudp_sender,bench_short_8_rate_pct,82.39
rudp_sender,bench_unbalanced_rate_pct,33.36
rudp_sender,bench_workload_from_ns,50800
rudp_sender,bench_workload_to_ns,251799
rudp_sender,cell_area_um2,184450
rudp_sender,core_area_um2,6.54772e+06
rudp_sender,die_area_um2,6.67882e+06
rudp_sender,excepted_endpoints,340
rudp_sender,exceptions,10
rudp_sender,hold_slack_ns,0.105914
rudp_sender,max_delays_ns,10.333
rudp_sender,period_ns,8.333
rudp_sender,power_mw,67.4763
rudp_sender,setup_slack_ns,1.28934
rudp_sender,synth_cells,4870
rudp_sender,timed_endpoints,9360
rudp_sender,wire_length_um,1.48127e+06
