name,figure,value
lane_partition,bench_act_words_per_cycle,1
lane_partition,bench_act_words_per_cycle_k1,0.1822
lane_partition,bench_act_words_per_cycle_k4,0.7268
lane_partition,bench_macs_per_cycle,128
lane_partition,cell_area_um2,3155.13
lane_partition,core_area_um2,8427.24
lane_partition,die_area_um2,8828.48
lane_partition,excepted_endpoints,0
lane_partition,exceptions,1
lane_partition,hold_slack_ns,0.011848
lane_partition,period_ns,0.937
lane_partition,power_mw,30.326
lane_partition,setup_slack_ns,0.057753
lane_partition,synth_cells,18462
lane_partition,timed_endpoints,13220
lane_partition,wire_length_um,146620
lane_partition_1200,bench_act_words_per_cycle,1
lane_partition_1200,bench_act_words_per_cycle_k1,0.1822
lane_partition_1200,bench_act_words_per_cycle_k4,0.7268
lane_partition_1200,bench_macs_per_cycle,128
lane_partition_1200,cell_area_um2,3336.24
lane_partition_1200,core_area_um2,8427.24
lane_partition_1200,die_area_um2,8828.48
lane_partition_1200,excepted_endpoints,0
lane_partition_1200,exceptions,1
lane_partition_1200,hold_slack_ns,0.013772
lane_partition_1200,period_ns,0.833
lane_partition_1200,power_mw,34.5081
lane_partition_1200,setup_slack_ns,0.025865
lane_partition_1200,synth_cells,19446
lane_partition_1200,timed_endpoints,13220
lane_partition_1200,wire_length_um,159118
lane_partition_eco,bench_act_words_per_cycle,1
lane_partition_eco,bench_act_words_per_cycle_k1,0.1822
lane_partition_eco,bench_act_words_per_cycle_k4,0.7268
lane_partition_eco,bench_macs_per_cycle,128
lane_partition_eco,cell_area_um2,3184.24
lane_partition_eco,core_area_um2,8427.24
lane_partition_eco,die_area_um2,8828.48
lane_partition_eco,excepted_endpoints,0
lane_partition_eco,exceptions,1
lane_partition_eco,hold_slack_ns,0.014002
lane_partition_eco,period_ns,0.937
lane_partition_eco,power_mw,30.5746
lane_partition_eco,setup_slack_ns,0.037417
lane_partition_eco,synth_cells,18462
lane_partition_eco,timed_endpoints,13220
lane_partition_eco,wire_length_um,147002
mac_array,bench_act_words_per_cycle,1
mac_array,bench_act_words_per_cycle_k1,0.1822
mac_array,bench_act_words_per_cycle_k4,0.7268
mac_array,bench_macs_per_cycle,128
mac_array,cell_area_um2,3726.81
mac_array,core_area_um2,89474.8
mac_array,die_area_um2,90878.4
mac_array,excepted_endpoints,328
mac_array,exceptions,7
mac_array,hold_slack_ns,0.015644
mac_array,max_delays_ns,10.937
mac_array,period_ns,0.937
mac_array,power_mw,255.486
mac_array,setup_slack_ns,0.061581
mac_array,synth_cells,14505
mac_array,timed_endpoints,26188
mac_array,wire_length_um,583398
mac_array_1200,bench_act_words_per_cycle,1
mac_array_1200,bench_act_words_per_cycle_k1,0.1822
mac_array_1200,bench_act_words_per_cycle_k4,0.7268
mac_array_1200,bench_macs_per_cycle,128
mac_array_1200,cell_area_um2,3737.8
mac_array_1200,core_area_um2,89474.8
mac_array_1200,die_area_um2,90878.4
mac_array_1200,excepted_endpoints,328
mac_array_1200,exceptions,7
mac_array_1200,hold_slack_ns,0.015882
mac_array_1200,max_delays_ns,10.833
mac_array_1200,period_ns,0.833
mac_array_1200,power_mw,291.646
mac_array_1200,setup_slack_ns,0.014068
mac_array_1200,synth_cells,14497
mac_array_1200,timed_endpoints,26188
mac_array_1200,wire_length_um,592064
mac_array_1200_eco,bench_act_words_per_cycle,1
mac_array_1200_eco,bench_act_words_per_cycle_k1,0.1822
mac_array_1200_eco,bench_act_words_per_cycle_k4,0.7268
mac_array_1200_eco,bench_macs_per_cycle,128
mac_array_1200_eco,cell_area_um2,3750.62
mac_array_1200_eco,core_area_um2,89474.8
mac_array_1200_eco,die_area_um2,90878.4
mac_array_1200_eco,excepted_endpoints,328
mac_array_1200_eco,exceptions,7
mac_array_1200_eco,hold_slack_ns,0.015882
mac_array_1200_eco,max_delays_ns,10.833
mac_array_1200_eco,period_ns,0.833
mac_array_1200_eco,power_mw,291.669
mac_array_1200_eco,setup_slack_ns,0.012941
mac_array_1200_eco,synth_cells,14629
mac_array_1200_eco,timed_endpoints,26236
mac_array_1200_eco,wire_length_um,593342
mac_array_eco,bench_act_words_per_cycle,1
mac_array_eco,bench_act_words_per_cycle_k1,0.1822
mac_array_eco,bench_act_words_per_cycle_k4,0.7268
mac_array_eco,bench_macs_per_cycle,128
mac_array_eco,cell_area_um2,3729.86
mac_array_eco,core_area_um2,89474.8
mac_array_eco,die_area_um2,90878.4
mac_array_eco,excepted_endpoints,328
mac_array_eco,exceptions,7
mac_array_eco,hold_slack_ns,0.015726
mac_array_eco,max_delays_ns,10.937
mac_array_eco,period_ns,0.937
mac_array_eco,power_mw,257.696
mac_array_eco,setup_slack_ns,0.041688
mac_array_eco,synth_cells,14505
mac_array_eco,timed_endpoints,26188
mac_array_eco,wire_length_um,583131
