name,figure,value
lane_partition,bench_act_words_per_cycle,1
lane_partition,bench_act_words_per_cycle_k1,0.2004
lane_partition,bench_act_words_per_cycle_k4,0.7996
lane_partition,bench_macs_per_cycle,192
lane_partition,cell_area_um2,4586.37
lane_partition,core_area_um2,12052.1
lane_partition,die_area_um2,12531
lane_partition,excepted_endpoints,0
lane_partition,exceptions,1
lane_partition,hold_slack_ns,0.010392
lane_partition,period_ns,0.937
lane_partition,power_mw,41.0886
lane_partition,setup_slack_ns,0.051658
lane_partition,synth_cells,27190
lane_partition,timed_endpoints,17330
lane_partition,wire_length_um,259723
