name,figure,value
lsm_quad,bench_drain_cycles,6165
lsm_quad,bench_freeze_latency_cycles,4
lsm_quad,bench_link_latency_cycles,5
lsm_quad,bench_quad_power_from_ns,14082
lsm_quad,bench_quad_power_to_ns,16874
lsm_quad,bench_top_power_from_ns,47678
lsm_quad,bench_top_power_to_ns,50471
lsm_quad,cell_area_um2,206684
lsm_quad,core_area_um2,335606
lsm_quad,die_area_um2,695227
lsm_quad,excepted_endpoints,0
lsm_quad,exceptions,6
lsm_quad,hold_slack_ns,0.03762
lsm_quad,period_ns,7.2727
lsm_quad,power_mw,46.4969
lsm_quad,setup_slack_ns,0.656093
lsm_quad,synth_cells,9427
lsm_quad,timed_endpoints,17172
lsm_quad,wire_length_um,739625
lsm_quad_d512,bench_drain_cycles,12309
lsm_quad_d512,bench_freeze_latency_cycles,4
lsm_quad_d512,bench_link_latency_cycles,5
lsm_quad_d512,bench_quad_power_from_ns,25651
lsm_quad_d512,bench_quad_power_to_ns,31236
lsm_quad_d512,bench_top_power_from_ns,92757
lsm_quad_d512,bench_top_power_to_ns,98342
lsm_quad_d512,cell_area_um2,215357
lsm_quad_d512,core_area_um2,334503
lsm_quad_d512,die_area_um2,1.03397e+06
lsm_quad_d512,excepted_endpoints,0
lsm_quad_d512,exceptions,6
lsm_quad_d512,hold_slack_ns,0.053169
lsm_quad_d512,period_ns,7.2727
lsm_quad_d512,power_mw,63.0654
lsm_quad_d512,setup_slack_ns,0.110749
lsm_quad_d512,synth_cells,9686
lsm_quad_d512,timed_endpoints,18144
lsm_quad_d512,wire_length_um,892781
lsm_quad_r03,bench_drain_cycles,6165
lsm_quad_r03,bench_freeze_latency_cycles,4
lsm_quad_r03,bench_link_latency_cycles,5
lsm_quad_r03,bench_quad_power_from_ns,14322
lsm_quad_r03,bench_quad_power_to_ns,17114
lsm_quad_r03,bench_top_power_from_ns,47918
lsm_quad_r03,bench_top_power_to_ns,50711
lsm_quad_r03,cell_area_um2,206736
lsm_quad_r03,core_area_um2,335606
lsm_quad_r03,die_area_um2,695227
lsm_quad_r03,excepted_endpoints,0
lsm_quad_r03,exceptions,6
lsm_quad_r03,hold_slack_ns,0.061216
lsm_quad_r03,period_ns,7.2727
lsm_quad_r03,power_mw,46.6059
lsm_quad_r03,setup_slack_ns,0.655112
lsm_quad_r03,synth_cells,9441
lsm_quad_r03,timed_endpoints,17172
lsm_quad_r03,wire_length_um,738187
lsm_quad_s150,bench_drain_cycles,6165
lsm_quad_s150,bench_freeze_latency_cycles,4
lsm_quad_s150,bench_link_latency_cycles,5
lsm_quad_s150,bench_quad_power_from_ns,13035
lsm_quad_s150,bench_quad_power_to_ns,15595
lsm_quad_s150,bench_top_power_from_ns,43832
lsm_quad_s150,bench_top_power_to_ns,46392
lsm_quad_s150,cell_area_um2,205728
lsm_quad_s150,core_area_um2,335606
lsm_quad_s150,die_area_um2,695227
lsm_quad_s150,excepted_endpoints,0
lsm_quad_s150,exceptions,6
lsm_quad_s150,hold_slack_ns,0.055755
lsm_quad_s150,period_ns,6.6667
lsm_quad_s150,power_mw,50.4391
lsm_quad_s150,setup_slack_ns,0.070327
lsm_quad_s150,synth_cells,9409
lsm_quad_s150,timed_endpoints,17172
lsm_quad_s150,wire_length_um,738931
lsm_quad_s150_r03,bench_drain_cycles,6165
lsm_quad_s150_r03,bench_freeze_latency_cycles,4
lsm_quad_s150_r03,bench_link_latency_cycles,5
lsm_quad_s150_r03,bench_quad_power_from_ns,13275
lsm_quad_s150_r03,bench_quad_power_to_ns,15835
lsm_quad_s150_r03,bench_top_power_from_ns,44072
lsm_quad_s150_r03,bench_top_power_to_ns,46632
lsm_quad_s150_r03,cell_area_um2,205942
lsm_quad_s150_r03,core_area_um2,335606
lsm_quad_s150_r03,die_area_um2,695227
lsm_quad_s150_r03,excepted_endpoints,0
lsm_quad_s150_r03,exceptions,6
lsm_quad_s150_r03,hold_slack_ns,0.053402
lsm_quad_s150_r03,period_ns,6.6667
lsm_quad_s150_r03,power_mw,50.7724
lsm_quad_s150_r03,setup_slack_ns,0.018442
lsm_quad_s150_r03,synth_cells,9421
lsm_quad_s150_r03,timed_endpoints,17172
lsm_quad_s150_r03,wire_length_um,735080
lsm_top,bench_drain_cycles,6165
lsm_top,bench_freeze_latency_cycles,4
lsm_top,bench_link_latency_cycles,5
lsm_top,bench_quad_power_from_ns,14082
lsm_top,bench_quad_power_to_ns,16874
lsm_top,bench_top_power_from_ns,47678
lsm_top,bench_top_power_to_ns,50471
lsm_top,cell_area_um2,367077
lsm_top,core_area_um2,4.10051e+06
lsm_top,die_area_um2,4.22633e+06
lsm_top,excepted_endpoints,496
lsm_top,exceptions,13
lsm_top,freeze_latency_spread,0
lsm_top,hold_slack_ns,0.08754
lsm_top,link_latency_spread,0
lsm_top,max_delays_ns,7
lsm_top,period_ns,7.2727
lsm_top,power_mw,204.536
lsm_top,setup_slack_ns,0.369623
lsm_top,synth_cells,15072
lsm_top,timed_endpoints,30246
lsm_top,wire_length_um,1.98687e+06
lsm_top_d512,bench_drain_cycles,12309
lsm_top_d512,bench_freeze_latency_cycles,4
lsm_top_d512,bench_link_latency_cycles,5
lsm_top_d512,bench_quad_power_from_ns,25651
lsm_top_d512,bench_quad_power_to_ns,31236
lsm_top_d512,bench_top_power_from_ns,92757
lsm_top_d512,bench_top_power_to_ns,98342
lsm_top_d512,cell_area_um2,372589
lsm_top_d512,core_area_um2,5.71887e+06
lsm_top_d512,die_area_um2,5.87594e+06
lsm_top_d512,excepted_endpoints,496
lsm_top_d512,exceptions,13
lsm_top_d512,freeze_latency_spread,0
lsm_top_d512,hold_slack_ns,0.095347
lsm_top_d512,link_latency_spread,0
lsm_top_d512,max_delays_ns,7
lsm_top_d512,period_ns,7.2727
lsm_top_d512,power_mw,271.325
lsm_top_d512,setup_slack_ns,0.215861
lsm_top_d512,synth_cells,15106
lsm_top_d512,timed_endpoints,30466
lsm_top_d512,wire_length_um,2.15827e+06
lsm_top_eco1,bench_drain_cycles,6165
lsm_top_eco1,bench_freeze_latency_cycles,4
lsm_top_eco1,bench_link_latency_cycles,5
lsm_top_eco1,bench_quad_power_from_ns,14082
lsm_top_eco1,bench_quad_power_to_ns,16874
lsm_top_eco1,bench_top_power_from_ns,47678
lsm_top_eco1,bench_top_power_to_ns,50471
lsm_top_eco1,cell_area_um2,367077
lsm_top_eco1,core_area_um2,4.10051e+06
lsm_top_eco1,die_area_um2,4.22633e+06
lsm_top_eco1,excepted_endpoints,496
lsm_top_eco1,exceptions,13
lsm_top_eco1,freeze_latency_spread,0
lsm_top_eco1,hold_slack_ns,0.086668
lsm_top_eco1,link_latency_spread,0
lsm_top_eco1,max_delays_ns,7
lsm_top_eco1,period_ns,7.2727
lsm_top_eco1,power_mw,204.547
lsm_top_eco1,rerouted_nets,213
lsm_top_eco1,setup_slack_ns,0.282332
lsm_top_eco1,synth_cells,15106
lsm_top_eco1,timed_endpoints,30246
lsm_top_eco1,wire_length_um,2.00152e+06
lsm_top_r03,bench_drain_cycles,6165
lsm_top_r03,bench_freeze_latency_cycles,4
lsm_top_r03,bench_link_latency_cycles,5
lsm_top_r03,bench_quad_power_from_ns,14322
lsm_top_r03,bench_quad_power_to_ns,17114
lsm_top_r03,bench_top_power_from_ns,47918
lsm_top_r03,bench_top_power_to_ns,50711
lsm_top_r03,cell_area_um2,363344
lsm_top_r03,core_area_um2,4.10051e+06
lsm_top_r03,die_area_um2,4.22633e+06
lsm_top_r03,excepted_endpoints,496
lsm_top_r03,exceptions,13
lsm_top_r03,freeze_latency_spread,0
lsm_top_r03,hold_slack_ns,0.112935
lsm_top_r03,link_latency_spread,0
lsm_top_r03,max_delays_ns,7
lsm_top_r03,period_ns,7.2727
lsm_top_r03,power_mw,204.837
lsm_top_r03,setup_slack_ns,0.085726
lsm_top_r03,synth_cells,15094
lsm_top_r03,timed_endpoints,30292
lsm_top_r03,wire_length_um,1.9888e+06
lsm_top_s150,bench_drain_cycles,6165
lsm_top_s150,bench_freeze_latency_cycles,4
lsm_top_s150,bench_link_latency_cycles,5
lsm_top_s150,bench_quad_power_from_ns,13035
lsm_top_s150,bench_quad_power_to_ns,15595
lsm_top_s150,bench_top_power_from_ns,43832
lsm_top_s150,bench_top_power_to_ns,46392
lsm_top_s150,cell_area_um2,365745
lsm_top_s150,core_area_um2,4.10051e+06
lsm_top_s150,die_area_um2,4.22633e+06
lsm_top_s150,excepted_endpoints,496
lsm_top_s150,exceptions,13
lsm_top_s150,freeze_latency_spread,0
lsm_top_s150,hold_slack_ns,0.110598
lsm_top_s150,link_latency_spread,0
lsm_top_s150,max_delays_ns,6.5
lsm_top_s150,period_ns,6.6667
lsm_top_s150,power_mw,222.148
lsm_top_s150,setup_slack_ns,0.089267
lsm_top_s150,synth_cells,15069
lsm_top_s150,timed_endpoints,30246
lsm_top_s150,wire_length_um,1.98631e+06
lsm_top_s150_r03,bench_drain_cycles,6165
lsm_top_s150_r03,bench_freeze_latency_cycles,4
lsm_top_s150_r03,bench_link_latency_cycles,5
lsm_top_s150_r03,bench_quad_power_from_ns,13275
lsm_top_s150_r03,bench_quad_power_to_ns,15835
lsm_top_s150_r03,bench_top_power_from_ns,44072
lsm_top_s150_r03,bench_top_power_to_ns,46632
lsm_top_s150_r03,cell_area_um2,369648
lsm_top_s150_r03,core_area_um2,4.10051e+06
lsm_top_s150_r03,die_area_um2,4.22633e+06
lsm_top_s150_r03,excepted_endpoints,496
lsm_top_s150_r03,exceptions,13
lsm_top_s150_r03,freeze_latency_spread,0
lsm_top_s150_r03,hold_slack_ns,0.122044
lsm_top_s150_r03,link_latency_spread,0
lsm_top_s150_r03,max_delays_ns,6.5
lsm_top_s150_r03,period_ns,6.6667
lsm_top_s150_r03,power_mw,224.248
lsm_top_s150_r03,setup_slack_ns,0.334281
lsm_top_s150_r03,synth_cells,15060
lsm_top_s150_r03,timed_endpoints,30292
lsm_top_s150_r03,wire_length_um,1.96919e+06
