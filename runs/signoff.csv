name,figure,value
nene_dau,bench_cycles,45466
nene_dau,bench_lane_mixed_pairs_per_cycle,0.52
nene_dau,bench_lane_repeat_pairs_per_cycle,1
nene_dau,bench_partition_pairs_per_cycle,3.85
nene_dau,cell_area_um2,12408.1
nene_dau,core_area_um2,43920.1
nene_dau,die_area_um2,46088.7
nene_dau,excepted_endpoints,257
nene_dau,exceptions,11
nene_dau,hold_slack_ns,0.005681
nene_dau,max_delays_ns,1.176
nene_dau,period_ns,1.176
nene_dau,power_mw,74.2652
nene_dau,setup_slack_ns,0.105387
nene_dau,synth_cells,60959
nene_dau,timed_endpoints,76652
nene_dau,wire_length_um,791801
nene_dau4,bench_cycles,44233
nene_dau4,bench_lane_mixed_pairs_per_cycle,0.55
nene_dau4,bench_lane_repeat_pairs_per_cycle,1
nene_dau4,bench_partition_pairs_per_cycle,3.85
nene_dau4,cell_area_um2,14291.4
nene_dau4,core_area_um2,52907.9
nene_dau4,die_area_um2,55285.5
nene_dau4,excepted_endpoints,257
nene_dau4,exceptions,11
nene_dau4,hold_slack_ns,0.006048
nene_dau4,max_delays_ns,1.176
nene_dau4,period_ns,1.176
nene_dau4,power_mw,86.8291
nene_dau4,setup_slack_ns,0.084662
nene_dau4,synth_cells,70568
nene_dau4,timed_endpoints,87686
nene_dau4,wire_length_um,921308
nene_dau4_1g,bench_cycles,48528
nene_dau4_1g,bench_lane_mixed_pairs_per_cycle,0.55
nene_dau4_1g,bench_lane_repeat_pairs_per_cycle,1
nene_dau4_1g,bench_partition_pairs_per_cycle,3.85
nene_dau4_1g,cell_area_um2,14525.1
nene_dau4_1g,core_area_um2,52907.9
nene_dau4_1g,die_area_um2,55285.5
nene_dau4_1g,excepted_endpoints,257
nene_dau4_1g,exceptions,11
nene_dau4_1g,hold_slack_ns,0.008809
nene_dau4_1g,max_delays_ns,1
nene_dau4_1g,period_ns,1
nene_dau4_1g,power_mw,101.154
nene_dau4_1g,setup_slack_ns,0.042502
nene_dau4_1g,synth_cells,71103
nene_dau4_1g,timed_endpoints,87686
nene_dau4_1g,wire_length_um,954815
nene_dau4_eco1,bench_cycles,44233
nene_dau4_eco1,bench_lane_mixed_pairs_per_cycle,0.56
nene_dau4_eco1,bench_lane_repeat_pairs_per_cycle,1
nene_dau4_eco1,bench_partition_pairs_per_cycle,3.85
nene_dau4_eco1,cell_area_um2,14149.8
nene_dau4_eco1,core_area_um2,52907.9
nene_dau4_eco1,die_area_um2,55285.5
nene_dau4_eco1,excepted_endpoints,257
nene_dau4_eco1,exceptions,11
nene_dau4_eco1,hold_slack_ns,0.006723
nene_dau4_eco1,max_delays_ns,1.176
nene_dau4_eco1,period_ns,1.176
nene_dau4_eco1,power_mw,87.1364
nene_dau4_eco1,setup_slack_ns,0.080894
nene_dau4_eco1,synth_cells,69613
nene_dau4_eco1,timed_endpoints,86624
nene_dau4_eco1,wire_length_um,953178
nene_dau_eco1,bench_cycles,45390
nene_dau_eco1,bench_lane_mixed_pairs_per_cycle,0.53
nene_dau_eco1,bench_lane_repeat_pairs_per_cycle,1
nene_dau_eco1,bench_partition_pairs_per_cycle,3.85
nene_dau_eco1,cell_area_um2,12259.2
nene_dau_eco1,core_area_um2,43920.1
nene_dau_eco1,die_area_um2,46088.7
nene_dau_eco1,excepted_endpoints,257
nene_dau_eco1,exceptions,11
nene_dau_eco1,hold_slack_ns,0.003226
nene_dau_eco1,max_delays_ns,1.176
nene_dau_eco1,period_ns,1.176
nene_dau_eco1,power_mw,74.6414
nene_dau_eco1,setup_slack_ns,0.106084
nene_dau_eco1,synth_cells,59955
nene_dau_eco1,timed_endpoints,75590
nene_dau_eco1,wire_length_um,785219
