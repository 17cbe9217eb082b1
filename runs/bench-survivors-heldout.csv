level,seed,mutant,module,place,class,key,note
lane_partition,13,20,replay_control,rtl/replay_control.sv:372,port,,as lane_partition 11/24
lane_partition,13,25,replay_control,rtl/replay_control.sv:528,open,,not sorted yet
lane_partition,13,29,replay_control,rtl/replay_control.sv:622,open,,not sorted yet
lane_partition,13,92,replay_control,rtl/replay_control.sv:621,open,,not sorted yet
lane_partition,13,102,replay_control,rtl/replay_control.sv:388,none,saturate,as lane_partition 9/107
lane_partition,13,103,replay_control,rtl/replay_control.sv:541,open,,not sorted yet
lane_partition,14,4,operand_crossbar,rtl/operand_crossbar.sv:24,open,,not sorted yet
lane_partition,14,12,replay_control,rtl/replay_control.sv:649,open,,not sorted yet
lane_partition,14,19,replay_control,rtl/replay_control.sv:510,open,,not sorted yet
lane_partition,15,5,operand_crossbar,rtl/operand_crossbar.sv:23,open,,not sorted yet
lane_partition,15,29,lane,rtl/lane.sv:184,open,,not sorted yet
lane_partition,15,30,replay_control,rtl/replay_control.sv:649,open,,not sorted yet
lane_partition,15,92,replay_control,rtl/replay_control.sv:414,port,,as lane_partition 1/25
lane_partition,15,101,replay_control,rtl/replay_control.sv:541,open,,not sorted yet
lane_partition,16,27,replay_control,rtl/replay_control.sv:207,open,,not sorted yet
lane_partition,17,11,replay_control,rtl/replay_control.sv:528,open,,not sorted yet
lane_partition,17,12,replay_control,rtl/replay_control.sv:519,open,,not sorted yet
lane_partition,17,95,replay_control,rtl/replay_control.sv:510,open,,not sorted yet
lane_partition,18,0,replay_control,rtl/replay_control.sv:569,open,,not sorted yet
lane_partition,18,91,lane_partition,rtl/lane_partition.sv:295,open,,not sorted yet
lane_partition,19,13,replay_control,rtl/replay_control.sv:82,open,,not sorted yet
lane_partition,19,18,replay_control,rtl/replay_control.sv:194,open,,not sorted yet
lane_partition,19,32,replay_control,rtl/replay_control.sv:212,open,,not sorted yet
lane_partition,19,98,lane_partition,rtl/lane_partition.sv:448,open,,not sorted yet
lane_partition,20,5,pair_checker,rtl/pair_checker.sv:20,open,,not sorted yet
lane_partition,20,10,replay_control,rtl/replay_control.sv:212,open,,not sorted yet
lane_partition,20,93,replay_control,rtl/replay_control.sv:621,open,,not sorted yet
mac_array,13,21,replay_control,rtl/replay_control.sv:388,open,,not sorted yet
mac_array,13,23,-,-,open,,not sorted yet
mac_array,13,102,replay_control,rtl/replay_control.sv:543,open,,not sorted yet
mac_array,13,110,replay_control,rtl/replay_control.sv:428,open,,not sorted yet
mac_array,14,1,result_collector,rtl/result_collector.sv:48,open,,not sorted yet
mac_array,14,21,replay_control,rtl/replay_control.sv:494,none,fresh_zero,as lane_partition 2/29
mac_array,14,26,replay_control,rtl/replay_control.sv:212,open,,not sorted yet
mac_array,14,27,replay_control,rtl/replay_control.sv:543,open,,not sorted yet
mac_array,14,95,replay_control,rtl/replay_control.sv:388,none,saturate,as lane_partition 5/102
mac_array,14,98,replay_control,rtl/replay_control.sv:388,none,saturate,as lane_partition 5/102
mac_array,15,4,result_collector,rtl/result_collector.sv:97,open,,not sorted yet
mac_array,15,12,pair_checker,rtl/pair_checker.sv:17,open,,not sorted yet
mac_array,15,13,act_loader,rtl/act_loader.sv:158,none,credit_max,as mac_array 1/8
mac_array,15,18,replay_control,rtl/replay_control.sv:621,open,,not sorted yet
mac_array,15,21,-,-,open,,not sorted yet
mac_array,15,22,replay_control,rtl/replay_control.sv:649,open,,not sorted yet
mac_array,15,28,replay_control,rtl/replay_control.sv:263,open,,not sorted yet
mac_array,15,29,replay_control,rtl/replay_control.sv:510,open,,not sorted yet
mac_array,15,90,replay_control,rtl/replay_control.sv:389,open,,not sorted yet
mac_array,15,92,ring_node,rtl/ring_node.sv:76,open,,not sorted yet
mac_array,15,105,replay_control,rtl/replay_control.sv:541,open,,not sorted yet
mac_array,16,4,act_loader,rtl/act_loader.sv:158,open,,not sorted yet
mac_array,16,17,replay_control,rtl/replay_control.sv:621,open,,not sorted yet
mac_array,16,24,replay_control,rtl/replay_control.sv:541,open,,not sorted yet
mac_array,16,90,replay_control,rtl/replay_control.sv:621,open,,not sorted yet
mac_array,16,99,replay_control,rtl/replay_control.sv:388,none,saturate,as lane_partition 9/107
mac_array,16,107,replay_control,rtl/replay_control.sv:307,open,,not sorted yet
mac_array,17,0,replay_control,rtl/replay_control.sv:307,open,,not sorted yet
mac_array,17,18,replay_control,rtl/replay_control.sv:517,open,,not sorted yet
mac_array,18,5,act_loader,rtl/act_loader.sv:163,open,,not sorted yet
mac_array,18,14,activation_buffer,rtl/activation_buffer.sv:32,none,buffer_clock,as lane_partition default/7
mac_array,18,103,replay_control,rtl/replay_control.sv:389,open,,not sorted yet
mac_array,18,104,lane_partition,rtl/lane_partition.sv:91,none,slot_swap,as mac_array default/103
mac_array,18,106,replay_control,rtl/replay_control.sv:541,open,,not sorted yet
mac_array,19,2,lane_partition,rtl/lane_partition.sv:91,none,slot_swap,as mac_array default/103
mac_array,19,10,operand_crossbar,rtl/operand_crossbar.sv:24,open,,not sorted yet
mac_array,19,27,replay_control,rtl/replay_control.sv:360,open,,not sorted yet
mac_array,19,94,replay_control,rtl/replay_control.sv:541,none,fresh_zero,as mac_array 3/103
mac_array,19,101,replay_control,rtl/replay_control.sv:541,open,,not sorted yet
mac_array,19,105,replay_control,rtl/replay_control.sv:389,open,,not sorted yet
mac_array,19,108,lane,rtl/lane.sv:132,open,,not sorted yet
mac_array,20,6,ring_node,rtl/ring_node.sv:203,open,,not sorted yet
mac_array,20,24,replay_control,rtl/replay_control.sv:649,open,,not sorted yet
mac_array,20,26,replay_control,rtl/replay_control.sv:510,open,,not sorted yet
mac_array,20,92,lane,rtl/lane.sv:48,port,,as lane_partition 2/108
mac_array,20,106,replay_control,rtl/replay_control.sv:510,open,,not sorted yet
mac_array,20,109,lane,rtl/lane.sv:188,open,,not sorted yet
mac_array_1200_eco,13,21,replay_control,rtl/replay_control.sv:388,open,,not sorted yet
mac_array_1200_eco,13,23,-,-,open,,not sorted yet
mac_array_1200_eco,13,102,replay_control,rtl/replay_control.sv:543,open,,not sorted yet
mac_array_1200_eco,13,110,replay_control,rtl/replay_control.sv:428,open,,not sorted yet
mac_array_1200_eco,14,1,result_collector,rtl/result_collector.sv:48,open,,not sorted yet
mac_array_1200_eco,14,21,replay_control,rtl/replay_control.sv:494,none,fresh_zero,as lane_partition 2/29
mac_array_1200_eco,14,26,replay_control,rtl/replay_control.sv:212,open,,not sorted yet
mac_array_1200_eco,14,27,replay_control,rtl/replay_control.sv:543,open,,not sorted yet
mac_array_1200_eco,14,96,replay_control,rtl/replay_control.sv:388,none,saturate,as lane_partition 5/102
mac_array_1200_eco,14,99,replay_control,rtl/replay_control.sv:388,none,saturate,as lane_partition 5/102
mac_array_1200_eco,15,4,result_collector,rtl/result_collector.sv:97,open,,not sorted yet
mac_array_1200_eco,15,12,pair_checker,rtl/pair_checker.sv:17,open,,not sorted yet
mac_array_1200_eco,15,13,act_loader,rtl/act_loader.sv:158,none,credit_max,as mac_array 1/8
mac_array_1200_eco,15,19,replay_control,rtl/replay_control.sv:621,open,,not sorted yet
mac_array_1200_eco,15,22,-,-,open,,not sorted yet
mac_array_1200_eco,15,23,replay_control,rtl/replay_control.sv:649,open,,not sorted yet
mac_array_1200_eco,15,29,replay_control,rtl/replay_control.sv:263,open,,not sorted yet
mac_array_1200_eco,15,90,replay_control,rtl/replay_control.sv:389,open,,not sorted yet
mac_array_1200_eco,15,105,replay_control,rtl/replay_control.sv:541,open,,not sorted yet
mac_array_1200_eco,16,4,act_loader,rtl/act_loader.sv:158,open,,not sorted yet
mac_array_1200_eco,16,17,replay_control,rtl/replay_control.sv:621,open,,not sorted yet
mac_array_1200_eco,16,24,replay_control,rtl/replay_control.sv:541,open,,not sorted yet
mac_array_1200_eco,16,90,replay_control,rtl/replay_control.sv:621,open,,not sorted yet
mac_array_1200_eco,16,99,replay_control,rtl/replay_control.sv:388,none,saturate,as lane_partition 9/107
mac_array_1200_eco,16,107,replay_control,rtl/replay_control.sv:307,open,,not sorted yet
mac_array_1200_eco,17,0,replay_control,rtl/replay_control.sv:307,open,,not sorted yet
mac_array_1200_eco,17,18,replay_control,rtl/replay_control.sv:517,open,,not sorted yet
mac_array_1200_eco,18,6,act_loader,rtl/act_loader.sv:163,open,,not sorted yet
mac_array_1200_eco,18,14,activation_buffer,rtl/activation_buffer.sv:32,none,buffer_clock,as lane_partition default/7
mac_array_1200_eco,18,103,replay_control,rtl/replay_control.sv:389,open,,not sorted yet
mac_array_1200_eco,18,104,lane_partition,rtl/lane_partition.sv:91,none,slot_swap,as mac_array default/103
mac_array_1200_eco,18,106,replay_control,rtl/replay_control.sv:541,open,,not sorted yet
mac_array_1200_eco,19,2,lane_partition,rtl/lane_partition.sv:91,none,slot_swap,as mac_array default/103
mac_array_1200_eco,19,10,operand_crossbar,rtl/operand_crossbar.sv:24,open,,not sorted yet
mac_array_1200_eco,19,27,replay_control,rtl/replay_control.sv:360,open,,not sorted yet
mac_array_1200_eco,19,94,replay_control,rtl/replay_control.sv:541,none,fresh_zero,as mac_array 3/103
mac_array_1200_eco,19,101,replay_control,rtl/replay_control.sv:541,open,,not sorted yet
mac_array_1200_eco,19,105,replay_control,rtl/replay_control.sv:389,open,,not sorted yet
mac_array_1200_eco,19,108,lane,rtl/lane.sv:132,open,,not sorted yet
mac_array_1200_eco,20,25,replay_control,rtl/replay_control.sv:649,open,,not sorted yet
mac_array_1200_eco,20,27,replay_control,rtl/replay_control.sv:510,open,,not sorted yet
mac_array_1200_eco,20,92,lane,rtl/lane.sv:48,port,,as lane_partition 2/108
mac_array_1200_eco,20,106,replay_control,rtl/replay_control.sv:510,open,,not sorted yet
mac_array_1200_eco,20,109,lane,rtl/lane.sv:188,open,,not sorted yet
