name,figure,value
vqc_slice,bench_fill_wait_max_cycles,113
vqc_slice,bench_hit_latency_max_cycles,8
vqc_slice,bench_misses_per_slice_cycle,0.2498
vqc_slice,bench_updates_per_cycle,1.9932
vqc_slice,cell_area_um2,7912.77
vqc_slice,core_area_um2,16328
vqc_slice,die_area_um2,16611.4
vqc_slice,excepted_endpoints,96
vqc_slice,exceptions,3
vqc_slice,hold_slack_ns,0.012394
vqc_slice,period_ns,1
vqc_slice,power_mw,68.1465
vqc_slice,setup_slack_ns,0.019616
vqc_slice,synth_cells,46172
vqc_slice,timed_endpoints,84152
vqc_slice,wire_length_um,356470
vqc_top,bench_fill_wait_max_cycles,113
vqc_top,bench_hit_latency_max_cycles,8
vqc_top,bench_misses_per_slice_cycle,0.2498
vqc_top,bench_updates_per_cycle,1.9932
vqc_top,cell_area_um2,1678.95
vqc_top,core_area_um2,71809.5
vqc_top,die_area_um2,71809.5
vqc_top,excepted_endpoints,2662
vqc_top,exceptions,12
vqc_top,hold_slack_ns,0.011836
vqc_top,max_delays_ns,11
vqc_top,period_ns,1
vqc_top,power_mw,294.291
vqc_top,setup_slack_ns,0.017439
vqc_top,synth_cells,9158
vqc_top,timed_endpoints,20650
vqc_top,wire_length_um,141782
