run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
top_spine_capacity,vqc_top,global placement (failed),,,,,,4260.8,runs/top_spine_capacity.rst
slice_first_synthesis,vqc_slice,synthesis,,,,,,7456.6,runs/slice_first_synthesis.rst
slice_first_placement,vqc_slice,detailed placement,10.5,0.0,-3.0,,,8564.5,runs/slice_first_placement.rst
synthesis_chains,vqc_slice,synthesis,,,,,,7187.2,runs/synthesis_chains.rst
synthesis_chains,vqc_top,synthesis,,,,,,2877.5,runs/synthesis_chains.rst
slice_second_placement,vqc_slice,detailed placement,32.4,0.0,5.6,,,8226.9,runs/slice_second_placement.rst
top_first_placement,vqc_top,detailed placement (chains wrong),-1460.3,-26755.9,4.9,,,3583.2,runs/top_first_placement.rst
top_spine_overflow_centre_buffers,vqc_top,global route (overflow),-287.8,-8162.0,-8.3,52657,,3522.9,runs/top_spine_overflow.rst
top_spine_overflow,vqc_top,global route (overflow),-34.4,-54.9,-5.7,34472,,3489.1,runs/top_spine_overflow.rst
ci_flow,vqc_slice,detailed placement (CI),,,,,,,runs/ci_flow.rst
miss_depth_sizing,vqc_top,workload bench,,,,,,,runs/miss_depth_sizing.rst
slice_third_placement,vqc_slice,detailed placement,-33.4,-124.7,-0.5,,,7503.7,runs/slice_third_placement.rst
signoff_function,vqc_top,sign-off function checks,,,,,,,runs/signoff_function.rst
slice_decompress_stage,vqc_slice,detailed placement,50.6,0.0,-2.5,,,7381.9,runs/slice_decompress_stage.rst
top_current_slice,vqc_top,global route (overflow),-457.4,-57146.2,-5.4,98649,,4460.6,runs/top_spine_centre.rst
top_cfg_idle_registers,vqc_top,global route (overflow),-145.3,-8868.7,-7.2,102506,,4417.4,runs/top_spine_centre.rst
top_write_skid,vqc_top,global route (overflow),-538.2,-63555.2,-8.1,113596,,4482.3,runs/top_spine_centre.rst
top_port_room_region,vqc_top,global route (overflow),-495.4,-102077.3,-8.2,176001,,4525.8,runs/top_spine_centre.rst
top_without_egress_queues,vqc_top,global route (overflow; measurement only),,,,16630,,2114.6,runs/top_spine_centre.rst
top_pair_merge,vqc_top,global route (overflow; measurement only),,,,13593,,2145.8,runs/top_spine_centre.rst
workload_margin,vqc_top,workload bench,,,,,,,runs/workload_margin.rst
slice_first_route,vqc_slice,final (ECO; sign-off slack and electrical pass),36.0,0.0,12.5,1,0,7541.9,runs/slice_first_route.rst
egress_takeover,vqc_top,synthesis and workload bench,,,,,,3699.7,runs/workload_margin.rst
slice_power_grid,vqc_slice,final (ECO; sign-off grid macros power ir slack pass; drop 0.45% both rails),25.7,0.0,12.7,4,0,7529.0,runs/slice_power_grid.rst
top_first_route,vqc_top,final (GDS; congestion allowed),-199.7,-126330.1,-31.8,97934,393864,3890.4,runs/top_first_route.rst
slice_signoff,vqc_slice,sign-off (whole run; SIGNOFF PASS),29.5,0.0,13.0,,0,7521.6,runs/slice_signoff.rst
top_second_route,vqc_top,final (GDS; congestion allowed; whole sign-off FAIL),-201.8,-133819.9,-52.6,95993,332886,,runs/top_first_route.rst
top_arm_budget_split,vqc_top,arm budget before placement (north and south cuts and north arm failed),,,,,,1807.3,runs/top_arm_budget.rst
slice_second_floorplan,vqc_slice,final (ECO; views; sign-off slack electrical clocks pass; RTL 7bf75e4),36.3,0.0,12.6,1,0,7737.2,runs/slice_second_floorplan.rst
slice_second_floorplan_pull,vqc_slice,final (ECO; views; sign-off slack electrical pass; RTL 5738f52),34.7,0.0,12.5,1,0,7758.0,runs/slice_second_floorplan.rst
top_chain_plan,vqc_top,detailed placement (chains by arm; cuts pass; north arm 85.1% failed),,,,,,1832.7,runs/top_chain_plan.rst
slice_second_floorplan_wb64,vqc_slice,final (ECO; views; sign-off slack electrical drc routing lvs pass; power and ir stop on the workload; RTL 28dba1b),27.2,0.0,12.7,2,0,7815.7,runs/slice_second_floorplan.rst
top_north_arm_rows,vqc_top,detailed placement (rows in the buffer gaps; cuts pass; north arm 68.4%),,,,,,1540.7,runs/top_north_arm_route.rst
top_strict_route,vqc_top,global route (failed with congestion not allowed; north arm beside the buffers),-72.4,-360.7,-20.0,3455,,1575.0,runs/top_north_arm_route.rst
top_buffer_order,vqc_top,global route (failed; return buffer upper; port end of the north arm; north arm 71.8%),-61.8,-426.4,-8.2,3394,,1588.6,runs/top_buffer_order.rst
top_bist_band,vqc_top,global route (failed; buffer BIST in a band between the buffers; 4 um port room),,,,4121,,,runs/top_buffer_order.rst
top_bist_band_oldpins,vqc_top,global route (failed; BIST band between the buffers; slice scan pins along the edge; 398 nets across the port room edge),,,,2160,,,runs/top_bist_band_route.rst
top_bist_band_flush,vqc_top,global route (finished over adjusted capacity only; repair against switching neighbours off; slices flush; detailed route stopped at pin access; north arm 70.0% placed),-10.2,-13.7,-14.0,1161,,,runs/top_bist_band_route.rst
top_bist_band_tracks,vqc_top,detailed route (router stopped with violations; timing at global route; slices on tracks; no extraction; north arm 70.4% placed),17.6,0.0,2.3,1254,1204,1602.2,runs/top_bist_band_route.rst
top_bist_band_front,vqc_top,detailed route (router stopped with violations; timing at global route; record front end held at the centre end; north arm 69.9% placed),20.8,0.0,-2.4,1079,316,,runs/top_bist_band_route.rst
slice_second_signoff,vqc_slice,whole sign-off (SIGNOFF FAIL on ir and rtl; RTL 60d1ebb),55.2,0.0,12.8,1,0,7797.7,runs/slice_second_signoff.rst
top_clean_base,vqc_top,detailed route (router stopped with violations; timing at global route; scripts unchanged; north arm 70.3% placed),3.6,0.0,9.9,658,339,,runs/top_clean_route.rst
top_clean_grid,vqc_top,final (routed clean; timing after extraction; M6 straps kept off the east slices' pins; ports in the arms' real spans; north arm 70.5% placed),7.8,0.0,9.9,1081,0,1634.2,runs/top_clean_route.rst
top_clean_place,vqc_top,final (routed clean; timing after extraction; repair after placement without the repair against switching neighbours; north arm 65.9% placed),11.7,0.0,8.3,971,0,1648.2,runs/top_clean_route.rst
top_clean_slice2,vqc_top,global route (failed; slice views with the 2.7 um M6 supply pitch; 363 nets across the band's lower edge against 273 tracks),,,,751,,,runs/top_clean_route.rst
top_clean_wrapper,vqc_top,global route (failed; writeback buffer wrapper held below the band; 301 nets across the band's lower edge),,,,499,,,runs/top_clean_route.rst
top_clean_route,vqc_top,final (routed clean; timing after extraction; return buffer wrapper and record port registers held above the band; north arm 65.3% placed; 83.8% after global route),10.8,0.0,8.9,769,0,1641.7,runs/top_clean_route.rst
slice_grid_m6_thin,vqc_slice,final (M6 supply straps 0.160 um at 2.7 um; tag column 4.3 mV in the flow's analysis),14.6,0.0,12.8,,0,,runs/slice_tag_grid.rst
slice_grid_m6_half,vqc_slice,final (M6 supply straps 0.288 um at 2.7 um; tag column 3.6 mV in the flow's analysis),19.9,0.0,12.6,,0,,runs/slice_tag_grid.rst
slice_third_signoff,vqc_slice,whole sign-off (every check passed but two stale pending rows; drop 0.27%; RTL 9d74cf7),38.6,0.0,12.4,,0,7799.3,runs/slice_tag_grid.rst
top_portbuf,vqc_top,final (every port buffered with BUFx3; north arm 71.8% placed),16.9,0.0,8.8,,0,,runs/top_port_buffers.rst
top_bufx2_selective,vqc_top,global route (failed; one buffer on each port net that meets the top's logic; 351 nets across the return buffer's lower edge),,,,,,,runs/top_port_buffers.rst
top_bufx2_ports,vqc_top,final (ports that meet the top's logic buffered before the port; hold margin 15 ps; north arm 68.5% placed),8.5,0.0,0.9,,0,,runs/top_port_buffers.rst
top_bufx2_inputs,vqc_top,final (every input and the outputs not driven by a slice buffered; north arm 69.6% placed),8.0,0.0,11.0,,0,,runs/top_port_buffers.rst
release_trial_slice,vqc_slice,whole sign-off in the first release run (SIGNOFF PASS; make signoff on a fresh clone of c3754cb),38.6,0.0,12.4,,0,7799.3,runs/release_trial.rst
release_trial_top,vqc_top,whole sign-off in the first release run (SIGNOFF FAIL on port buffers of 128 outputs; 613 deck markers in M4.W.3 and V5.M5.EN.1; stale recorded figures),11.2,0.0,14.8,,0,1672.6,runs/release_trial.rst
top_all_ports,vqc_top,final (every port buffered; north arm 70.6% placed),7.6,0.0,6.0,,0,,runs/release_trial.rst
top_one_tie,vqc_top,detailed route (failed; one tie cell a record buffer; 14 violations beside the return buffer's mask pins; north arm 69.3%),,,,,14,,runs/release_trial.rst
top_tie_groups,vqc_top,final (one tie cell for eight mask pins; north arm 69.5%; setup missed at the return buffer's write data),-19.6,-122.5,14.8,,0,,runs/release_trial.rst
top_writeback_tie,vqc_top,final (one tie cell for the writeback buffer alone; north arm 70.0%),-22.5,-26.6,5.3,,0,,runs/release_trial.rst
top_margin_20,vqc_top,final (tie groups of eight; repairs aim 20 ps above setup),17.5,0.0,3.5,,0,,runs/release_trial.rst
top_margin_30,vqc_top,final (tie groups of eight; repairs aim 30 ps above setup),22.3,0.0,13.9,,0,,runs/release_trial.rst
top_release_layout,vqc_top,final (slice with 0.12 um tag straps; tie groups of eight; repairs aim 30 ps above setup; north arm 69.9% placed; sign-off +8.3 ps setup and +5.9 ps hold),5.8,0.0,11.4,,0,1697.8,runs/release_trial.rst
slice_tag_straps,vqc_slice,final (tag M5 straps 0.12 um at 0.8 um; whole sign-off PASS with drop 0.41% and +39.2 ps setup),31.7,0.0,12.5,,0,7837.1,runs/release_trial.rst
release_1_0_slice,vqc_slice,release 1.0: whole sign-off in make signoff on a fresh clone of befdb6a (SIGNOFF PASS),39.2,0.0,12.4,,0,7837.1,runs/release_signoff.rst
release_1_0_top,vqc_top,release 1.0: whole sign-off in make signoff on a fresh clone of befdb6a (SIGNOFF PASS; own checks and gate-level simulations pass),8.3,0.0,5.9,,0,1697.8,runs/release_signoff.rst
slice_true_lru,vqc_slice,synthesis (true LRU in the tag unit; estimate 5 ps to spare),,,,,,8182.8,runs/replacement_lru.rst
cfg_reset_write,vqc_top,top bench and configuration unit bench (mask and base writes cut by a configuration reset),,,,,,,runs/cfg_reset_write.rst
cfg_core_reset_lag,vqc_top,top bench and configuration unit bench (mask and base writes judged on the quiesced flag after a core reset),,,,,,,runs/cfg_core_reset_lag.rst
top_merge_limits_first,vqc_top,global route after repairs (failed GRT-0232),,,,1083,,,runs/merge_lru_layout.rst
top_merge_limits_second,vqc_top,first global route (failed GRT-0116),,,,1484,,,runs/merge_lru_layout.rst
top_release_rebuilt,vqc_top,first global route (release 1.0 rebuilt for comparison),,,,935,,,runs/merge_lru_layout.rst
top_adjust_m5_m7,vqc_top,global route after repairs (failed; trial),,,,1855,,,runs/merge_lru_layout.rst
top_no_timing_driven_place,vqc_top,first global route (failed; trial),,,,1475,,,runs/merge_lru_layout.rst
top_early_return_buffer_clock,vqc_top,global route after repairs (passes; trial),,,,995,,,runs/merge_lru_layout.rst
merge_lru_slice,vqc_slice,whole sign-off on a fresh clone of 0c65980 (SIGNOFF PASS; first run at d4a2a17 failed mutants 83.3%),19.6,0.0,12.4,,0,7912.8,runs/merge_lru_layout.rst
merge_lru_top,vqc_top,whole sign-off on a fresh clone of 0c65980 (SIGNOFF PASS; own checks and gate-level simulations pass),17.4,0.0,11.8,,0,1678.9,runs/merge_lru_layout.rst
release_rebuild_slice,vqc_slice,make signoff as one command on a fresh clone of c9e3244 (SIGNOFF PASS; same layout as 0c65980),19.6,0.0,12.4,,0,7912.8,runs/release_rebuild.rst
release_rebuild_top,vqc_top,make signoff as one command on a fresh clone of c9e3244 (SIGNOFF PASS; own checks and gate-level simulations pass),17.4,0.0,11.8,,0,1678.9,runs/release_rebuild.rst
count_limit_top_first,vqc_top,global route after repairs (failed GRT-0232; 315 nets across the port room's edge on 273 tracks),,,,1270,,,runs/count_limit_layout.rst
count_limit_top_early_clocks,vqc_top,global route after repairs (passes; trial with both record buffers two levels early),,,,472,,,runs/count_limit_layout.rst
count_limit_flat,vqc_top,make signoff on a fresh clone of f90ef58 (SIGNOFF PASS at both levels; flat timing hold -17.9 ps at the slow corner),19.9,0.0,9.0,,0,1649.5,runs/count_limit_layout.rst
count_limit_slice,vqc_slice,make signoff as one command on a fresh clone of 4a98e94 (SIGNOFF PASS),28.8,0.0,12.4,,0,7918.3,runs/count_limit_layout.rst
count_limit_top,vqc_top,make signoff as one command on a fresh clone of 4a98e94 (SIGNOFF PASS; own checks and gate-level simulations pass),19.3,0.0,13.9,601,0,1657.9,runs/count_limit_layout.rst
