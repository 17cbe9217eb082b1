name,figure,value
lane_partition,bench_act_words_per_cycle,1
lane_partition,bench_act_words_per_cycle_k1,0.1822
lane_partition,bench_act_words_per_cycle_k4,0.7268
lane_partition,bench_macs_per_cycle,192
lane_partition,cell_area_um2,4642.68
lane_partition,core_area_um2,12129.3
lane_partition,die_area_um2,12609.7
lane_partition,excepted_endpoints,0
lane_partition,exceptions,1
lane_partition,hold_slack_ns,0.012828
lane_partition,period_ns,0.937
lane_partition,power_mw,41.0683
lane_partition,setup_slack_ns,0.05125
lane_partition,synth_cells,27467
lane_partition,timed_endpoints,17654
lane_partition,wire_length_um,263992
lane_partition_eco,bench_act_words_per_cycle,1
lane_partition_eco,bench_act_words_per_cycle_k1,0.1822
lane_partition_eco,bench_act_words_per_cycle_k4,0.7268
lane_partition_eco,bench_macs_per_cycle,192
lane_partition_eco,cell_area_um2,4685.02
lane_partition_eco,core_area_um2,12129.3
lane_partition_eco,die_area_um2,12609.7
lane_partition_eco,excepted_endpoints,0
lane_partition_eco,exceptions,1
lane_partition_eco,hold_slack_ns,0.01485
lane_partition_eco,period_ns,0.937
lane_partition_eco,power_mw,41.4754
lane_partition_eco,setup_slack_ns,0.035123
lane_partition_eco,synth_cells,27467
lane_partition_eco,timed_endpoints,17654
lane_partition_eco,wire_length_um,264522
mac_array,bench_act_words_per_cycle,1
mac_array,bench_act_words_per_cycle_k1,0.1822
mac_array,bench_act_words_per_cycle_k4,0.7268
mac_array,bench_macs_per_cycle,192
mac_array,cell_area_um2,5095.56
mac_array,core_area_um2,120390
mac_array,die_area_um2,122005
mac_array,excepted_endpoints,328
mac_array,exceptions,7
mac_array,hold_slack_ns,0.00116
mac_array,max_delays_ns,10.937
mac_array,period_ns,0.937
mac_array,power_mw,345.735
mac_array,setup_slack_ns,0.040961
mac_array,synth_cells,18630
mac_array,timed_endpoints,32720
mac_array,wire_length_um,1.02016e+06
