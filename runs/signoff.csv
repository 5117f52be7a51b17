name,figure,value
vqc_slice,bench_fill_wait_max_cycles,113
vqc_slice,bench_hit_latency_max_cycles,8
vqc_slice,bench_misses_per_slice_cycle,0.2498
vqc_slice,bench_updates_per_cycle,1.9932
vqc_slice,cell_area_um2,7918.28
vqc_slice,core_area_um2,16328
vqc_slice,die_area_um2,16611.4
vqc_slice,excepted_endpoints,96
vqc_slice,exceptions,3
vqc_slice,hold_slack_ns,0.012384
vqc_slice,period_ns,1
vqc_slice,power_mw,68.2466
vqc_slice,setup_slack_ns,0.02876
vqc_slice,synth_cells,46050
vqc_slice,timed_endpoints,84152
vqc_slice,wire_length_um,352598
vqc_top,bench_fill_wait_max_cycles,113
vqc_top,bench_hit_latency_max_cycles,8
vqc_top,bench_misses_per_slice_cycle,0.2498
vqc_top,bench_updates_per_cycle,1.9932
vqc_top,cell_area_um2,1657.89
vqc_top,core_area_um2,71809.5
vqc_top,die_area_um2,71809.5
vqc_top,excepted_endpoints,2662
vqc_top,exceptions,12
vqc_top,hold_slack_ns,0.01389
vqc_top,max_delays_ns,11
vqc_top,period_ns,1
vqc_top,power_mw,294.628
vqc_top,setup_slack_ns,0.019344
vqc_top,synth_cells,9158
vqc_top,timed_endpoints,20650
vqc_top,wire_length_um,141416
