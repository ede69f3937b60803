name,figure,value
nene_dau,bench_cycles,45390
nene_dau,bench_lane_mixed_pairs_per_cycle,0.53
nene_dau,bench_lane_repeat_pairs_per_cycle,1
nene_dau,bench_partition_pairs_per_cycle,3.85
nene_dau,cell_area_um2,12914.2
nene_dau,core_area_um2,43920.1
nene_dau,die_area_um2,46088.7
nene_dau,excepted_endpoints,257
nene_dau,exceptions,11
nene_dau,hold_slack_ns,0.009266
nene_dau,max_delays_ns,1.176
nene_dau,period_ns,1.176
nene_dau,power_mw,78.3436
nene_dau,setup_slack_ns,0.120199
nene_dau,synth_cells,65854
nene_dau,timed_endpoints,73986
nene_dau,wire_length_um,807457
nene_dau4,bench_cycles,44233
nene_dau4,bench_lane_mixed_pairs_per_cycle,0.56
nene_dau4,bench_lane_repeat_pairs_per_cycle,1
nene_dau4,bench_partition_pairs_per_cycle,3.85
nene_dau4,cell_area_um2,14762.2
nene_dau4,core_area_um2,54090.2
nene_dau4,die_area_um2,56493.9
nene_dau4,excepted_endpoints,257
nene_dau4,exceptions,11
nene_dau4,hold_slack_ns,0.006581
nene_dau4,max_delays_ns,1.176
nene_dau4,period_ns,1.176
nene_dau4,power_mw,90.608
nene_dau4,setup_slack_ns,0.113375
nene_dau4,synth_cells,76368
nene_dau4,timed_endpoints,84792
nene_dau4,wire_length_um,942741
