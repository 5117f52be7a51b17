name,figure,value
vqc_slice,bench_hit_latency_max_cycles,8
vqc_slice,bench_misses_per_slice_cycle,0.2461
vqc_slice,bench_updates_per_cycle,1.9863
vqc_slice,cell_area_um2,7521.65
vqc_slice,core_area_um2,16498.6
vqc_slice,die_area_um2,16611.4
vqc_slice,excepted_endpoints,84
vqc_slice,exceptions,3
vqc_slice,hold_slack_ns,0.013039
vqc_slice,period_ns,1
vqc_slice,power_mw,67.2396
vqc_slice,setup_slack_ns,0.029536
vqc_slice,synth_cells,43548
vqc_slice,timed_endpoints,79557
vqc_slice,wire_length_um,326298
vqc_top,bench_hit_latency_max_cycles,8
vqc_top,bench_misses_per_slice_cycle,0.2461
vqc_top,bench_updates_per_cycle,1.9863
vqc_top,cell_area_um2,4184.82
vqc_top,core_area_um2,71809.5
vqc_top,die_area_um2,71809.5
vqc_top,synth_cells,21503
vqc_top,wire_length_um,427096
