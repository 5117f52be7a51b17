name,figure,value
vqc_slice,bench_fill_wait_max_cycles,101
vqc_slice,bench_hit_latency_max_cycles,8
vqc_slice,bench_misses_per_slice_cycle,0.2488
vqc_slice,bench_updates_per_cycle,1.9912
vqc_slice,cell_area_um2,7799.26
vqc_slice,core_area_um2,16328
vqc_slice,die_area_um2,16611.4
vqc_slice,excepted_endpoints,96
vqc_slice,exceptions,3
vqc_slice,hold_slack_ns,0.012445
vqc_slice,period_ns,1
vqc_slice,power_mw,67.9208
vqc_slice,setup_slack_ns,0.038631
vqc_slice,synth_cells,46239
vqc_slice,timed_endpoints,82591
vqc_slice,wire_length_um,346338
vqc_top,bench_hit_latency_max_cycles,8
vqc_top,bench_misses_per_slice_cycle,0.2461
vqc_top,bench_updates_per_cycle,1.9863
vqc_top,cell_area_um2,4184.82
vqc_top,core_area_um2,71809.5
vqc_top,die_area_um2,71809.5
vqc_top,synth_cells,21503
vqc_top,wire_length_um,427096
