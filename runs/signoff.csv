name,figure,value
lsm_quad,bench_drain_cycles,6165
lsm_quad,bench_freeze_latency_cycles,4
lsm_quad,bench_link_latency_cycles,5
lsm_quad,cell_area_um2,205599
lsm_quad,core_area_um2,349590
lsm_quad,die_area_um2,709320
lsm_quad,excepted_endpoints,0
lsm_quad,exceptions,6
lsm_quad,hold_slack_ns,0.045312
lsm_quad,period_ns,7.2727
lsm_quad,power_mw,42.5226
lsm_quad,setup_slack_ns,0.653783
lsm_quad,synth_cells,9330
lsm_quad,timed_endpoints,17172
lsm_quad,wire_length_um,734122
