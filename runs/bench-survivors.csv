level,seed,mutant,module,place,class,key,note
lane_partition,default,6,clock_gate,rtl/clock_gate.sv:9,none,buffer_clock,
lane_partition,default,7,activation_buffer,rtl/activation_buffer.sv:32,none,buffer_clock,
lane_partition,default,18,lane_partition,rtl/lane_partition.sv:390,port,,"INJECT0 and INJECT1 both IDLE on lane 1 at the same bit (not 27), sent in consecutive cycles: the design flips and flips back, three equal values at the vote and TRANSIENT with lane 7; the mutant leaves bit 27 flipped and logs lane 1 outvoted (Fault injection, Replay and vote)"
lane_partition,default,106,replay_control,rtl/replay_control.sv:510,port,,"LANE_MAP makes lane 0 or 1 the spare, then a STUCK lane is retired: lane 1 refills with the retiring pair or misses its refill, extra TRANSIENT lane 7 entries and wrong results (Replay and vote, Lane map writes)"
lane_partition,1,11,replay_control,rtl/replay_control.sv:264,port,,"after reset (all accumulators zero) an IDLE flip on the second lane of pair 1: FAULT_LOG must give TRANSIENT with that lane, the mutant logs lane 7 (Replay and vote)"
lane_partition,1,20,replay_control,rtl/replay_control.sv:206,port,,"two IDLE flips two cycles apart (INJECT0, a ring write landing during SEND, INJECT1) while the first pair retires its lane: the other pair votes against the retired lane and logs UNCORRECTABLE (Replay and vote)"
lane_partition,1,25,replay_control,rtl/replay_control.sv:414,port,,"LANE_MAP write naming a lane twice must be dropped and read back unchanged (Lane map writes), the mutant applies it"
lane_partition,1,92,replay_control,rtl/replay_control.sv:569,port,,"lane 0 mapped to a second slot, spare in a slot, STUCK on the pair: after the UNCORRECTABLE re-execution lane 0 keeps its value, the pair re-executes the same step again and again (Replay and vote, Timing of a replay)"
lane_partition,1,105,replay_control,rtl/replay_control.sv:541,port,,"spare in a slot, STUCK on the partner of lane 1: the re-execution gives lane 1 no valid steps, later steps and results differ (Replay and vote)"
lane_partition,2,0,replay_control,rtl/replay_control.sv:264,port,,"INJECT0 and INJECT1 both IDLE on the same lane and bit, so the flips cancel: the vote sees three equal values and the mutant logs the second lane outvoted, and its next real outvote retires it (Replay and vote)"
lane_partition,2,6,clock_gate,rtl/clock_gate.sv:9,none,buffer_clock,
lane_partition,2,29,replay_control,rtl/replay_control.sv:494,none,fresh_zero,
lane_partition,2,92,replay_control,rtl/replay_control.sv:207,port,,as 6: retirement starts while the other pair replay is still in the spare (two IDLE flips two cycles apart)
lane_partition,2,93,replay_control,rtl/replay_control.sv:626,port,,"over 1024 vectors with three events queued: entry 2 takes bit 10 of the current count, FAULT_LOG vector count wrong (Fault events and the log)"
lane_partition,2,105,lane,rtl/lane.sv:132,port,,"ONCE injector on lane 2 as the spare (or in a re-executing pair) at word w while a replay runs with word w in history R: the replay is hit, the vote gives UNCORRECTABLE (Fault injection)"
lane_partition,2,108,lane,rtl/lane.sv:48,port,,"as 15 for lane 0 (LANE_MAP makes lane 0 the spare): ONCE hits a replay, UNCORRECTABLE logged (Fault injection)"
lane_partition,2,110,replay_control,rtl/replay_control.sv:428,port,,"spare in a slot, INJECT IDLE on a mapped lane: the design keeps the partition busy through the re-execution and reopens the stream after it, the mutant reports idle and act_ready rises about five cycles earlier; a STATUS read in the window reads idle (Phases, STATUS)"
lane_partition,3,2,lane_partition,rtl/lane_partition.sv:414,port,,"INJECT0 and INJECT1 both STUCK on one lane at the same bit of 8 to 15 or 24 to 31 cancel in the design, the mutant flips two bits and logs events (Fault injection)"
lane_partition,3,14,lane,rtl/lane.sv:91,port,,as 15 for lane 3 (LANE_MAP makes lane 3 the spare): ONCE hits a replay (Fault injection)
lane_partition,3,15,replay_control,rtl/replay_control.sv:388,none,saturate,
lane_partition,3,26,replay_control,rtl/replay_control.sv:519,port,,"lane 2 made the spare by LANE_MAP or retirement: lane 3 takes the spare branch (or lane 3 spare and skipped), replays fail, results and log differ (Replay and vote)"
lane_partition,4,29,lane_partition,rtl/lane_partition.sv:353,none,reset_reload,
lane_partition,4,90,lane_partition,rtl/lane_partition.sv:416,port,,"ONCE via INJECT0 at word 5, then INJECT1 with word 9 on K = 8: the injector takes the other write fields and never fires (Fault injection)"
lane_partition,4,107,replay_control,rtl/replay_control.sv:519,port,,"retire a lane so lane 4 takes a slot: lane 4 keeps or loses its spare branch, results and log differ (Replay and vote)"
lane_partition,5,1,replay_control,rtl/replay_control.sv:541,port,,"spare in a slot, stream with gaps, STUCK on the partner of lane 0: re-execution turns history bubbles into steps, lane 0 accumulates extra and the pair mismatches (Replay and vote)"
lane_partition,5,8,replay_control,rtl/replay_control.sv:542,port,,"spare in a slot, small K, mismatch while a first word sits in history M: lane 2 re-executes it onto its old sum, UNCORRECTABLE where the design corrects (Replay and vote)"
lane_partition,5,11,lane_partition,rtl/lane_partition.sv:296,none,result_full,
lane_partition,5,24,replay_control,rtl/replay_control.sv:621,none,free_entry,
lane_partition,5,28,replay_control,rtl/replay_control.sv:621,port,,"four events queued in one partition then another push: entry 3 lane bit 2 inverted, FAULT_LOG lane wrong (Fault events and the log)"
lane_partition,5,30,replay_control,rtl/replay_control.sv:624,port,,"three events queued: the third and later entries keep stale lane fields, FAULT_LOG lane wrong (Fault events and the log)"
lane_partition,5,100,replay_control,rtl/replay_control.sv:412,port,,"LANE_MAP {4,1,2,3} gives spare 0 in the design, the mutant keeps lane 4 as spare while mapped: replays and votes fail (Lane map writes, Replay and vote)"
lane_partition,5,102,replay_control,rtl/replay_control.sv:388,none,saturate,
lane_partition,6,9,replay_control,rtl/replay_control.sv:263,port,,"as 10: two cancelling IDLE flips on one lane, three equal values at the vote, the mutant logs the first lane outvoted (Replay and vote)"
lane_partition,6,101,replay_control,rtl/replay_control.sv:536,port,,"spare in a slot, ONCE on lane 0 at the word in history R during a re-execution of lane 0 pair: the re-execution is hit (Fault injection)"
lane_partition,6,109,replay_control,rtl/replay_control.sv:263,port,,as 33 for the other pair (Replay and vote)
lane_partition,7,4,pair_checker,rtl/pair_checker.sv:18,none,illegal_lane,
lane_partition,7,15,lane,rtl/lane.sv:48,port,,as 15 for lane 2 (Fault injection)
lane_partition,7,92,replay_control,rtl/replay_control.sv:541,port,,"retire a lane so lane 4 holds a slot, then STUCK on its partner: lane 4 gets no re-executed steps, results and log differ (Replay and vote)"
lane_partition,8,0,replay_control,rtl/replay_control.sv:569,port,,"spare in a slot, a re-execution that agrees on pair 0: the second lane is loaded with zero (the load value keeps its own condition), then mismatches (Replay and vote). If the mutated cell also feeds the load value this would be none"
lane_partition,8,7,activation_buffer,rtl/activation_buffer.sv:32,none,buffer_clock,
lane_partition,8,15,replay_control,rtl/replay_control.sv:543,port,,as 34 for lane 3 in pair 1 (Fault injection)
lane_partition,8,21,replay_control,rtl/replay_control.sv:213,none,retire_repeat,
lane_partition,8,22,lane_partition,rtl/lane_partition.sv:72,none,reset_reload,
lane_partition,8,103,replay_control,rtl/replay_control.sv:566,port,,"LANE_MAP puts the lane of that copy into the pair, STUCK on it: the outvoted lane keeps its value, the pair replays again and again (Replay and vote)"
lane_partition,8,105,replay_control,rtl/replay_control.sv:621,none,free_entry,
lane_partition,9,0,replay_control,rtl/replay_control.sv:569,port,,"retire a second-slot lane so lane 4 takes it, then a re-execution disagrees: lane 4 is loaded with zero instead of the first lane value (Replay and vote)"
lane_partition,9,6,pair_checker,rtl/pair_checker.sv:20,none,checker_chain,
lane_partition,9,8,replay_control,rtl/replay_control.sv:225,none,vote_now,
lane_partition,9,20,lane,rtl/lane.sv:48,port,,"as 15 for lane 0 (LANE_MAP makes lane 0 the spare): ONCE hits a replay, UNCORRECTABLE logged (Fault injection)"
lane_partition,9,93,lane_partition,rtl/lane_partition.sv:72,none,reset_reload,
lane_partition,9,101,replay_control,rtl/replay_control.sv:569,port,,"spare in a slot, STUCK on the first lane of a pair: after UNCORRECTABLE the second lane does not take the first value and the step is re-executed without end (Replay and vote)"
lane_partition,9,107,replay_control,rtl/replay_control.sv:388,none,saturate,
lane_partition,9,108,replay_control,rtl/replay_control.sv:621,none,free_entry,
lane_partition,10,11,replay_control,rtl/replay_control.sv:207,port,,as 6 (Replay and vote)
lane_partition,10,16,lane,rtl/lane.sv:59,none,reset_reload,
lane_partition,10,21,replay_control,rtl/replay_control.sv:510,port,,"LANE_MAP makes lane 0 or 1 the spare, then a STUCK lane is retired: lane 1 refills with the retiring pair or misses its refill, extra TRANSIENT lane 7 entries and wrong results (Replay and vote, Lane map writes)"
lane_partition,10,23,replay_control,rtl/replay_control.sv:621,port,,"four events queued then another push: entry 3 lane bit 1 forced, FAULT_LOG lane wrong (Fault events and the log)"
lane_partition,10,92,replay_control,rtl/replay_control.sv:381,none,saturate,
lane_partition,10,97,replay_control,rtl/replay_control.sv:566,port,,"LANE_MAP puts lane 1 in pair 1, a vote with no majority loads lane 1 with zero instead of the spare value (Replay and vote)"
lane_partition,10,100,replay_control,rtl/replay_control.sv:569,port,,"lane 0 in a second slot, spare in a slot, re-execution disagrees: lane 0 loaded with zero (Replay and vote)"
lane_partition,10,103,replay_control,rtl/replay_control.sv:414,port,,"LANE_MAP write naming a lane twice must be dropped and read back unchanged (Lane map writes), the mutant applies it"
lane_partition,10,109,lane_partition,rtl/lane_partition.sv:295,port,,"K = 1, res_ready low so words wait in the buffer: the mutant applies a waiting LANE_MAP while words are buffered, the design waits (Lane map writes)"
lane_partition,11,2,pair_checker,rtl/pair_checker.sv:20,port,,LANE_MAP puts lane 3 in slot 1: if the mutated comparator is lane 3 pair 0 compares the wrong lane (Lanes and pairs). Would be none for the comparators of lanes 2 and 4
lane_partition,11,8,replay_control,rtl/replay_control.sv:435,port,,"LANE_MAP written during a vector in which pair 1 retires a lane: the design drops it, the mutant applies it afterwards and LANE_MAP reads back the request (Lane map writes)"
lane_partition,11,10,lane_partition,rtl/lane_partition.sv:295,port,,as 58 (Lane map writes)
lane_partition,11,14,lane_partition,rtl/lane_partition.sv:353,none,reset_reload,
lane_partition,11,24,replay_control,rtl/replay_control.sv:372,port,,"retire a lane during a stream: the refill stops after one cycle, the new lane misses two steps and the pair re-executes with extra TRANSIENT lane 7 entries (Replay and vote)"
lane_partition,11,30,replay_control,rtl/replay_control.sv:536,port,,"spare in a slot, STUCK on the partner of lane 1: lane 1 does not re-execute, results and log differ (Replay and vote)"
lane_partition,11,96,lane_partition,rtl/lane_partition.sv:465,none,idle_data,
lane_partition,11,98,lane_partition,rtl/lane_partition.sv:416,port,,"ONCE via INJECT0 at word 5, then INJECT1 with word 9 on K = 8: the injector takes the other write fields and never fires (Fault injection)"
lane_partition,11,104,replay_control,rtl/replay_control.sv:343,none,long_count,
lane_partition,12,1,replay_control,rtl/replay_control.sv:389,none,saturate,
lane_partition,12,10,replay_control,rtl/replay_control.sv:412,port,,"LANE_MAP with lane 2 or 3 in slot 3, e.g. {0,1,3,2}: checked against the wrong lane, dropped or applied against the rules (Lane map writes)"
lane_partition,12,11,replay_control,rtl/replay_control.sv:264,port,,"INJECT0 and INJECT1 both IDLE on the same lane and bit, so the flips cancel: the vote sees three equal values and the mutant logs the second lane outvoted, and its next real outvote retires it (Replay and vote)"
lane_partition,12,15,replay_control,rtl/replay_control.sv:206,none,spare_clear,
lane_partition,12,17,replay_control,rtl/replay_control.sv:602,port,,as 23 (Fault injection)
lane_partition,12,19,replay_control,rtl/replay_control.sv:541,port,,"spare in a slot, stream with gaps, STUCK on the partner of lane 0: re-execution turns history bubbles into steps, lane 0 accumulates extra and the pair mismatches (Replay and vote)"
lane_partition,12,27,replay_control,rtl/replay_control.sv:541,none,fresh_zero,
lane_partition,12,106,replay_control,rtl/replay_control.sv:543,port,,as 34 for lane 4 once it holds a slot (Fault injection)
mac_array,default,25,replay_control,rtl/replay_control.sv:326,none,reset_reload,
mac_array,default,103,lane_partition,rtl/lane_partition.sv:91,none,slot_swap,
mac_array,1,8,act_loader,rtl/act_loader.sv:158,none,credit_max,
mac_array,1,18,replay_control,rtl/replay_control.sv:569,port,,"spare in a slot, STUCK on the first lane of pair 0: the second lane never takes the first value and the step is re-executed without end (Replay and vote)"
mac_array,1,19,replay_control,rtl/replay_control.sv:621,none,free_entry,
mac_array,1,23,replay_control,rtl/replay_control.sv:621,port,,five events queued then a push: entry 4 vector count bit 15 inverted (Fault events and the log)
mac_array,1,25,lane_partition,rtl/lane_partition.sv:384,port,,"ONCE on lane 2 at word w while another pair replays with word w in lane 2 reduce stage: the mutant turns the injector off without a flip, no event (Fault injection)"
mac_array,1,91,replay_control,rtl/replay_control.sv:536,port,,"spare in a slot, a re-execution: the lane of that copy takes bank and buffer words instead of the history (Replay and vote)"
mac_array,1,92,replay_control,rtl/replay_control.sv:82,port,,LANE_MAP or retirement moves the lane of that copy between first and second slots: vote and re-execution loads go to the wrong lane (Replay and vote)
mac_array,1,93,replay_control,rtl/replay_control.sv:541,none,fresh_zero,
mac_array,1,100,lane_partition,rtl/lane_partition.sv:296,none,result_full,
mac_array,1,103,replay_control,rtl/replay_control.sv:536,port,,"spare in a slot, a re-execution: the lane takes bank words, results and log differ (Replay and vote)"
mac_array,1,104,replay_control,rtl/replay_control.sv:389,none,saturate,
mac_array,1,109,replay_control,rtl/replay_control.sv:602,port,,two events with different vector counts queued: the second keeps the first count (Fault events and the log)
mac_array,2,17,register_file,rtl/register_file.sv:351,port,,"the guard of one partition never returns to zero: its events are never taken, FAULT_LOG stays empty (Fault events and the log)"
mac_array,2,19,replay_control,rtl/replay_control.sv:541,none,fresh_zero,
mac_array,2,20,replay_control,rtl/replay_control.sv:624,port,,two events queued: entry 1 lane field written at the wrong place (Fault events and the log)
mac_array,2,24,replay_control,rtl/replay_control.sv:343,port,,"over 1024 vectors (K = 1, about 6000 cycles), then a fault: FAULT_LOG vector count wraps at 1024 (Fault events and the log)"
mac_array,2,93,replay_control,rtl/replay_control.sv:541,port,,as 25 for lane 1 (Replay and vote)
mac_array,2,96,replay_control,rtl/replay_control.sv:536,port,,"spare in a slot, STUCK on the partner of lane 0: lane 0 re-executes bubbles and skips steps (Replay and vote)"
mac_array,2,99,replay_control,rtl/replay_control.sv:213,none,retire_repeat,
mac_array,2,102,replay_control,rtl/replay_control.sv:539,port,,"spare in a slot, STUCK on the partner of lane 0: lane 0 drops the re-executed step and takes stale ones (Replay and vote)"
mac_array,2,105,replay_control,rtl/replay_control.sv:543,port,,"spare in a slot, ONCE on lane 0 at a word that is in flight during a re-execution: the design hits it, the mutant marks it a replay and hits the next vector, FAULT_LOG vector count differs (Fault injection)"
mac_array,2,109,result_collector,rtl/result_collector.sv:48,none,write_second,
mac_array,3,17,replay_control,rtl/replay_control.sv:82,port,,as 81 (Replay and vote)
mac_array,3,26,replay_control,rtl/replay_control.sv:207,port,,as 6 (Replay and vote)
mac_array,3,27,replay_control,rtl/replay_control.sv:569,port,,"LANE_MAP puts the lane of that copy in a second slot: it copies the first lane every cycle and never steps on its own, mismatches and events (Replay and vote)"
mac_array,3,28,replay_control,rtl/replay_control.sv:566,port,,as 43 (Replay and vote)
mac_array,3,96,replay_control,rtl/replay_control.sv:621,none,free_entry,
mac_array,3,103,replay_control,rtl/replay_control.sv:541,none,fresh_zero,
mac_array,3,109,replay_control,rtl/replay_control.sv:510,port,,"LANE_MAP makes lane 0 or 1 the spare, then a STUCK lane is retired: lane 1 refills with the retiring pair or misses its refill, extra TRANSIENT lane 7 entries and wrong results (Replay and vote, Lane map writes)"
mac_array,4,17,replay_control,rtl/replay_control.sv:343,port,,as 90 (Fault events and the log)
mac_array,4,19,lane_partition,rtl/lane_partition.sv:296,none,result_full,
mac_array,4,21,replay_control,rtl/replay_control.sv:510,none,retire_hold,
mac_array,4,26,replay_control,rtl/replay_control.sv:325,port,,"after a vector whose last word gives a nonzero dot product on pair 1, IDLE flip on a pair 1 lane: the spare adds the stale history A step and the vote gives UNCORRECTABLE instead of TRANSIENT (Replay and vote)"
mac_array,4,28,replay_control,rtl/replay_control.sv:536,port,,"spare in a slot, STUCK on the partner of lane 0: lane 0 never re-executes (Replay and vote)"
mac_array,4,30,replay_control,rtl/replay_control.sv:510,port,,"LANE_MAP makes lane 3 the spare, retire a lane: lane 3 advances through every later stall and runs ahead of its partner (Replay and vote)"
mac_array,4,95,replay_control,rtl/replay_control.sv:428,port,,"LANE_MAP written during a vector: the mutant applies it while the last steps are in history, the in-flight steps land on zero and res_data is wrong (Lane map writes, Vectors and results)"
mac_array,4,98,replay_control,rtl/replay_control.sv:516,port,,"LANE_MAP makes lane 0 the spare, stream with gaps, retire a lane: the refill takes valid bits from the wrong stages (Replay and vote)"
mac_array,4,107,replay_control,rtl/replay_control.sv:388,none,saturate,
mac_array,5,0,replay_control,rtl/replay_control.sv:527,port,,"LANE_MAP makes lane 2 the spare, ONCE on lane 0 at word 0: the spare replays a first word onto the checkpoint, UNCORRECTABLE where the design corrects (Replay and vote)"
mac_array,5,3,lane_partition,rtl/lane_partition.sv:91,none,slot_swap,
mac_array,5,8,pair_checker,rtl/pair_checker.sv:20,port,,"LANE_MAP puts lane 2 or 3 in slot 1: if the mutated comparator is lane 2 or 3 pair 0 compares the wrong value. Would be none for the comparators of lanes 0, 1 and 4"
mac_array,5,28,replay_control,rtl/replay_control.sv:235,none,vote_now,
mac_array,5,96,pair_checker,rtl/pair_checker.sv:18,none,illegal_lane,
mac_array,5,102,replay_control,rtl/replay_control.sv:543,port,,as 34 for lane 3 (Fault injection)
mac_array,6,2,replay_control,rtl/replay_control.sv:649,port,,"four events queued in partition 2 and a take: entry 3 lane bit 0 read inverted, FAULT_LOG lane wrong (Fault events and the log)"
mac_array,6,4,register_file,rtl/register_file.sv:100,port,,queue overflow in partition 1 pair 0: FAULT_LOST not counted and FAULT_STICKY bit 1 not set by the lost event (Fault events and the log)
mac_array,6,5,lane_partition,rtl/lane_partition.sv:295,port,,"a waiting LANE_MAP is applied while words are buffered or mid-vector, LANE_MAP reads back early (Lane map writes); seen in the basic and permanent runs of a difference run"
mac_array,6,8,pair_checker,rtl/pair_checker.sv:17,port,,"LANE_MAP puts lane 0 or 1 in slot 2 (e.g. {2,1,0,3}): pair 1 compares the wrong lane, mismatches or misses faults (Lanes and pairs)"
mac_array,6,16,replay_control,rtl/replay_control.sv:566,port,,"outvote of lane 3 (IDLE flip or STUCK on lane 3): it is loaded with zero instead of the majority value, mismatches again (Replay and vote)"
mac_array,6,17,ring_node,rtl/ring_node.sv:97,none,ring_protocol,
mac_array,6,28,replay_control,rtl/replay_control.sv:635,port,,queue overflow in partition 1 pair 0: FAULT_LOST and IRQ_STATUS bit 2 miss the lost events (Fault events and the log)
mac_array,6,91,lane_partition,rtl/lane_partition.sv:383,port,,"ONCE on lane 4 (spare) while replays run with the chosen word in history R: the spare replay is hit, UNCORRECTABLE (Fault injection)"
mac_array,6,95,replay_control,rtl/replay_control.sv:539,port,,"spare in a slot, STUCK on the partner of lane 3: lane 3 drops the re-executed step (Replay and vote)"
mac_array,6,104,replay_control,rtl/replay_control.sv:621,port,,"queue overflow in partition 2: lost events not counted in FAULT_LOST, no IRQ_STATUS bit 2 (Fault events and the log)"
mac_array,6,109,replay_control,rtl/replay_control.sv:428,port,,"spare in a slot, INJECT IDLE on a mapped lane: the design keeps the partition busy through the re-execution and reopens the stream after it, the mutant reports idle and act_ready rises about five cycles earlier; a STATUS read in the window reads idle (Phases, STATUS)"
mac_array,7,0,replay_control,rtl/replay_control.sv:428,port,,"as 17: idle during the re-execution after an IDLE flip, act_ready reopens early (Phases, STATUS)"
mac_array,7,12,pair_checker,rtl/pair_checker.sv:21,none,illegal_lane,
mac_array,7,18,replay_control,rtl/replay_control.sv:569,port,,"retire a second-slot lane so lane 4 takes it, then a re-execution disagrees: lane 4 is loaded with zero instead of the first lane value (Replay and vote)"
mac_array,7,19,replay_control,rtl/replay_control.sv:569,port,,"spare in a slot, STUCK on the first lane of a pair: after UNCORRECTABLE the second lane does not take the first value and the step is re-executed without end (Replay and vote)"
mac_array,7,25,replay_control,rtl/replay_control.sv:412,port,,as 31 (Lane map writes)
mac_array,7,28,replay_control,rtl/replay_control.sv:649,port,,"six events queued in partition 4 and a take: entry 5 lane bit 1 inverted, FAULT_LOG lane wrong (Fault events and the log)"
mac_array,7,29,lane,rtl/lane.sv:101,none,reset_reload,
mac_array,7,99,replay_control,rtl/replay_control.sv:539,port,,"retire a lane so lane 4 holds a slot, STUCK on its partner: lane 4 drops the re-executed step (Replay and vote)"
mac_array,7,104,ring_node,rtl/ring_node.sv:196,port,,"every access is taken one clk cycle later, so a WEIGHT_LOAD or CTRL write moves act_ready and wgt_ready by a cycle (seen in a difference run); a write pending when a 30 ns rst_n pulse falls can also be carried out after the reset (Resets, Crossing)"
mac_array,7,105,replay_control,rtl/replay_control.sv:212,port,,"as 6: retirement counted through while the other pair replay blocks its start, the retirement never takes effect and LANE_MAP 28:24 stays clear (Replay and vote)"
mac_array,7,109,lane_partition,rtl/lane_partition.sv:91,none,slot_swap,
mac_array,8,0,replay_control,rtl/replay_control.sv:510,port,,as 16 with lane 0 as spare: ONCE hits a replay (Fault injection)
mac_array,8,9,result_collector,rtl/result_collector.sv:48,none,write_second,
mac_array,8,18,replay_control,rtl/replay_control.sv:602,port,,three events queued with a PERMANENT in entry 2 and a take: logged as TRANSIENT (Fault events and the log)
mac_array,8,26,replay_control,rtl/replay_control.sv:536,port,,as 94 with the re-executed step dropped (Replay and vote)
mac_array,8,27,replay_control,rtl/replay_control.sv:491,port,,"retire a lane during a stream: the refill takes history A operands, the new lane computes wrong steps and the pair re-executes (Replay and vote)"
mac_array,8,28,lane_partition,rtl/lane_partition.sv:389,port,,INJECT IDLE on lane 3: no flip and no TRANSIENT entry in the mutant; STUCK on lane 3 flips it every idle cycle (Fault injection)
mac_array,8,90,replay_control,rtl/replay_control.sv:543,port,,"as 17: idle during the re-execution after an IDLE flip, act_ready reopens early (Phases, STATUS)"
mac_array,8,99,replay_control,rtl/replay_control.sv:524,port,,"LANE_MAP[2] makes lane 2 the spare, a later LANE_MAP puts it back in a slot: the steps it took as spare are still in its pipeline and land on the cleared accumulator, the pair mismatches and an extra TRANSIENT entry is logged (Lane map writes, Replay and vote); seen in a difference run with every spare so changed"
mac_array,8,100,lane,rtl/lane.sv:91,port,,as 120 for lane 4 (Fault injection)
mac_array,9,3,ring_node,rtl/ring_node.sv:141,none,header_load,
mac_array,9,4,operand_crossbar,rtl/operand_crossbar.sv:23,none,zero_weight,
mac_array,9,8,pair_checker,rtl/pair_checker.sv:20,none,checker_chain,
mac_array,9,20,replay_control,rtl/replay_control.sv:200,port,,"both pairs mismatch, pair 0 retires its lane, pair 1 vote in the next cycle retires too and overrides it (the design logs PERMANENT and keeps pair 1 lane), LANE_MAP 28:24 differs (Requests that meet)"
mac_array,9,24,replay_control,rtl/replay_control.sv:569,port,,"retire a second-slot lane of pair 1 so lane 4 takes it, re-execution disagrees: lane 4 loaded with zero (Replay and vote)"
mac_array,9,25,replay_control,rtl/replay_control.sv:536,port,,as 121 (Replay and vote)
mac_array,9,29,register_file,rtl/register_file.sv:80,none,sticky_drop,
mac_array,9,92,replay_control,rtl/replay_control.sv:543,port,,as 95 for lane 2 (Fault injection)
mac_array,9,102,replay_control,rtl/replay_control.sv:516,port,,"LANE_MAP makes lane 0 the spare, stream with gaps, retire a lane: refill uses valid bits of the wrong stages (Replay and vote)"
mac_array,10,9,act_loader,rtl/act_loader.sv:125,port,,"WEIGHT_LOAD written while the array is idle: the drain counts from its first cycle and wgt_ready rises one cycle earlier than in the design, seen in every bench run of a difference run (Phases states no bound for that rise)"
mac_array,10,24,register_file,rtl/register_file.sv:363,none,reset_reload,
mac_array,10,25,replay_control,rtl/replay_control.sv:494,port,,as 103 (Replay and vote)
mac_array,10,26,replay_control,rtl/replay_control.sv:626,port,,over 1024 vectors with two events queued: entry 1 loses bit 10 of its vector count (Fault events and the log)
mac_array,10,96,register_file,rtl/register_file.sv:326,none,idle_data,
mac_array,10,100,replay_control,rtl/replay_control.sv:516,port,,"LANE_MAP makes lane 1 the spare, retire a lane: the refill valid bits are inverted (Replay and vote)"
mac_array,10,103,register_file,rtl/register_file.sv:235,none,quiet_count,
mac_array,10,104,replay_control,rtl/replay_control.sv:541,port,,"LANE_MAP puts lane 0 in pair 1, spare in a slot, stream with gaps: re-execution takes valid bits of stages A and R for M and I (Replay and vote)"
mac_array,10,108,replay_control,rtl/replay_control.sv:82,port,,as 81 (Replay and vote)
mac_array,11,4,replay_control,rtl/replay_control.sv:372,port,,"retire a lane during a stream: refill order R, A, I instead of R, M, I, the new lane computes wrong steps (Replay and vote)"
mac_array,11,91,replay_control,rtl/replay_control.sv:82,port,,"as 81: the lane of that copy in an odd slot is taken as a first lane, vote loads go wrong (Replay and vote). Would be none for an even slot"
mac_array,11,100,replay_control,rtl/replay_control.sv:270,port,,the first outvote of any lane logs PERMANENT and retires it (Replay and vote)
mac_array,11,101,replay_control,rtl/replay_control.sv:207,port,,as 6 (Replay and vote)
mac_array,11,102,lane,rtl/lane.sv:48,port,,as 120 for lane 4 (Fault injection)
mac_array,12,18,replay_control,rtl/replay_control.sv:491,port,,retire a lane during a stream: the refill of the retiring pair takes history A operands (Replay and vote)
mac_array,12,23,replay_control,rtl/replay_control.sv:510,none,retire_hold,
mac_array,12,98,replay_control,rtl/replay_control.sv:543,port,,"spare in a slot, ONCE on lane 0 at a word that is in flight during a re-execution: the design hits it, the mutant marks it a replay and hits the next vector, FAULT_LOG vector count differs (Fault injection)"
mac_array,12,102,replay_control,rtl/replay_control.sv:428,port,,"as 17: idle during the re-execution after an IDLE flip, act_ready reopens early (Phases, STATUS)"
mac_array,12,104,replay_control,rtl/replay_control.sv:539,port,,"retire a lane so lane 4 holds a slot, STUCK on its partner: lane 4 drops the re-executed step (Replay and vote)"
mac_array_1200_eco,default,25,replay_control,rtl/replay_control.sv:326,none,reset_reload,
mac_array_1200_eco,default,103,lane_partition,rtl/lane_partition.sv:91,none,slot_swap,
mac_array_1200_eco,1,8,act_loader,rtl/act_loader.sv:158,none,credit_max,
mac_array_1200_eco,1,18,replay_control,rtl/replay_control.sv:569,port,,"spare in a slot, STUCK on the first lane of pair 0: the second lane never takes the first value and the step is re-executed without end (Replay and vote)"
mac_array_1200_eco,1,19,replay_control,rtl/replay_control.sv:621,none,free_entry,
mac_array_1200_eco,1,23,replay_control,rtl/replay_control.sv:621,port,,five events queued then a push: entry 4 vector count bit 15 inverted (Fault events and the log)
mac_array_1200_eco,1,25,lane_partition,rtl/lane_partition.sv:384,port,,"ONCE on lane 2 at word w while another pair replays with word w in lane 2 reduce stage: the mutant turns the injector off without a flip, no event (Fault injection)"
mac_array_1200_eco,1,91,replay_control,rtl/replay_control.sv:536,port,,"spare in a slot, a re-execution: the lane of that copy takes bank and buffer words instead of the history (Replay and vote)"
mac_array_1200_eco,1,92,replay_control,rtl/replay_control.sv:82,port,,LANE_MAP or retirement moves the lane of that copy between first and second slots: vote and re-execution loads go to the wrong lane (Replay and vote)
mac_array_1200_eco,1,93,replay_control,rtl/replay_control.sv:541,none,fresh_zero,
mac_array_1200_eco,1,100,lane_partition,rtl/lane_partition.sv:296,none,result_full,
mac_array_1200_eco,1,103,replay_control,rtl/replay_control.sv:536,port,,"spare in a slot, a re-execution: the lane takes bank words, results and log differ (Replay and vote)"
mac_array_1200_eco,1,104,replay_control,rtl/replay_control.sv:389,none,saturate,
mac_array_1200_eco,1,109,replay_control,rtl/replay_control.sv:602,port,,two events with different vector counts queued: the second keeps the first count (Fault events and the log)
mac_array_1200_eco,2,18,register_file,rtl/register_file.sv:359,port,,as 87 (Fault events and the log)
mac_array_1200_eco,2,20,replay_control,rtl/replay_control.sv:541,none,fresh_zero,
mac_array_1200_eco,2,21,replay_control,rtl/replay_control.sv:624,port,,two events queued: entry 1 lane field written at the wrong place (Fault events and the log)
mac_array_1200_eco,2,25,replay_control,rtl/replay_control.sv:343,port,,"over 1024 vectors (K = 1, about 6000 cycles), then a fault: FAULT_LOG vector count wraps at 1024 (Fault events and the log)"
mac_array_1200_eco,2,93,replay_control,rtl/replay_control.sv:541,port,,as 25 for lane 1 (Replay and vote)
mac_array_1200_eco,2,96,replay_control,rtl/replay_control.sv:536,port,,"spare in a slot, STUCK on the partner of lane 0: lane 0 re-executes bubbles and skips steps (Replay and vote)"
mac_array_1200_eco,2,99,replay_control,rtl/replay_control.sv:213,none,retire_repeat,
mac_array_1200_eco,2,102,replay_control,rtl/replay_control.sv:539,port,,"spare in a slot, STUCK on the partner of lane 0: lane 0 drops the re-executed step and takes stale ones (Replay and vote)"
mac_array_1200_eco,2,105,replay_control,rtl/replay_control.sv:543,port,,"spare in a slot, ONCE on lane 0 at a word that is in flight during a re-execution: the design hits it, the mutant marks it a replay and hits the next vector, FAULT_LOG vector count differs (Fault injection)"
mac_array_1200_eco,2,109,result_collector,rtl/result_collector.sv:48,none,write_second,
mac_array_1200_eco,3,17,replay_control,rtl/replay_control.sv:82,port,,as 81 (Replay and vote)
mac_array_1200_eco,3,26,replay_control,rtl/replay_control.sv:207,port,,as 6 (Replay and vote)
mac_array_1200_eco,3,27,replay_control,rtl/replay_control.sv:569,port,,"LANE_MAP puts the lane of that copy in a second slot: it copies the first lane every cycle and never steps on its own, mismatches and events (Replay and vote)"
mac_array_1200_eco,3,28,replay_control,rtl/replay_control.sv:566,port,,as 43 (Replay and vote)
mac_array_1200_eco,3,96,replay_control,rtl/replay_control.sv:621,none,free_entry,
mac_array_1200_eco,3,103,replay_control,rtl/replay_control.sv:541,none,fresh_zero,
mac_array_1200_eco,3,109,replay_control,rtl/replay_control.sv:510,port,,"LANE_MAP makes lane 0 or 1 the spare, then a STUCK lane is retired: lane 1 refills with the retiring pair or misses its refill, extra TRANSIENT lane 7 entries and wrong results (Replay and vote, Lane map writes)"
mac_array_1200_eco,4,17,replay_control,rtl/replay_control.sv:343,port,,as 90 (Fault events and the log)
mac_array_1200_eco,4,19,lane_partition,rtl/lane_partition.sv:296,none,result_full,
mac_array_1200_eco,4,21,replay_control,rtl/replay_control.sv:510,none,retire_hold,
mac_array_1200_eco,4,26,replay_control,rtl/replay_control.sv:325,port,,"after a vector whose last word gives a nonzero dot product on pair 1, IDLE flip on a pair 1 lane: the spare adds the stale history A step and the vote gives UNCORRECTABLE instead of TRANSIENT (Replay and vote)"
mac_array_1200_eco,4,28,replay_control,rtl/replay_control.sv:536,port,,"spare in a slot, STUCK on the partner of lane 0: lane 0 never re-executes (Replay and vote)"
mac_array_1200_eco,4,30,replay_control,rtl/replay_control.sv:510,port,,"LANE_MAP makes lane 3 the spare, retire a lane: lane 3 advances through every later stall and runs ahead of its partner (Replay and vote)"
mac_array_1200_eco,4,95,replay_control,rtl/replay_control.sv:428,port,,"LANE_MAP written during a vector: the mutant applies it while the last steps are in history, the in-flight steps land on zero and res_data is wrong (Lane map writes, Vectors and results)"
mac_array_1200_eco,4,98,replay_control,rtl/replay_control.sv:516,port,,"LANE_MAP makes lane 0 the spare, stream with gaps, retire a lane: the refill takes valid bits from the wrong stages (Replay and vote)"
mac_array_1200_eco,4,107,replay_control,rtl/replay_control.sv:388,none,saturate,
mac_array_1200_eco,5,0,replay_control,rtl/replay_control.sv:527,port,,"LANE_MAP makes lane 2 the spare, ONCE on lane 0 at word 0: the spare replays a first word onto the checkpoint, UNCORRECTABLE where the design corrects (Replay and vote)"
mac_array_1200_eco,5,3,lane_partition,rtl/lane_partition.sv:91,none,slot_swap,
mac_array_1200_eco,5,8,pair_checker,rtl/pair_checker.sv:20,port,,"LANE_MAP puts lane 2 or 3 in slot 1: if the mutated comparator is lane 2 or 3 pair 0 compares the wrong value. Would be none for the comparators of lanes 0, 1 and 4"
mac_array_1200_eco,5,28,replay_control,rtl/replay_control.sv:235,none,vote_now,
mac_array_1200_eco,5,96,pair_checker,rtl/pair_checker.sv:18,none,illegal_lane,
mac_array_1200_eco,5,102,replay_control,rtl/replay_control.sv:543,port,,as 34 for lane 3 (Fault injection)
mac_array_1200_eco,6,2,replay_control,rtl/replay_control.sv:649,port,,"four events queued in partition 2 and a take: entry 3 lane bit 0 read inverted, FAULT_LOG lane wrong (Fault events and the log)"
mac_array_1200_eco,6,4,register_file,rtl/register_file.sv:100,port,,queue overflow in partition 1 pair 0: FAULT_LOST not counted and FAULT_STICKY bit 1 not set by the lost event (Fault events and the log)
mac_array_1200_eco,6,5,lane_partition,rtl/lane_partition.sv:295,port,,"a waiting LANE_MAP is applied while words are buffered or mid-vector, LANE_MAP reads back early (Lane map writes); seen in the basic and permanent runs of a difference run"
mac_array_1200_eco,6,8,pair_checker,rtl/pair_checker.sv:17,port,,"LANE_MAP puts lane 0 or 1 in slot 2 (e.g. {2,1,0,3}): pair 1 compares the wrong lane, mismatches or misses faults (Lanes and pairs)"
mac_array_1200_eco,6,16,replay_control,rtl/replay_control.sv:566,port,,"outvote of lane 3 (IDLE flip or STUCK on lane 3): it is loaded with zero instead of the majority value, mismatches again (Replay and vote)"
mac_array_1200_eco,6,17,ring_node,rtl/ring_node.sv:97,none,ring_protocol,
mac_array_1200_eco,6,28,replay_control,rtl/replay_control.sv:635,port,,queue overflow in partition 1 pair 0: FAULT_LOST and IRQ_STATUS bit 2 miss the lost events (Fault events and the log)
mac_array_1200_eco,6,91,lane_partition,rtl/lane_partition.sv:383,port,,"ONCE on lane 4 (spare) while replays run with the chosen word in history R: the spare replay is hit, UNCORRECTABLE (Fault injection)"
mac_array_1200_eco,6,95,replay_control,rtl/replay_control.sv:539,port,,"spare in a slot, STUCK on the partner of lane 3: lane 3 drops the re-executed step (Replay and vote)"
mac_array_1200_eco,6,104,replay_control,rtl/replay_control.sv:621,port,,"queue overflow in partition 2: lost events not counted in FAULT_LOST, no IRQ_STATUS bit 2 (Fault events and the log)"
mac_array_1200_eco,6,109,replay_control,rtl/replay_control.sv:428,port,,"spare in a slot, INJECT IDLE on a mapped lane: the design keeps the partition busy through the re-execution and reopens the stream after it, the mutant reports idle and act_ready rises about five cycles earlier; a STATUS read in the window reads idle (Phases, STATUS)"
mac_array_1200_eco,7,0,replay_control,rtl/replay_control.sv:428,port,,"as 17: idle during the re-execution after an IDLE flip, act_ready reopens early (Phases, STATUS)"
mac_array_1200_eco,7,12,pair_checker,rtl/pair_checker.sv:21,none,illegal_lane,
mac_array_1200_eco,7,18,replay_control,rtl/replay_control.sv:569,port,,"retire a second-slot lane so lane 4 takes it, then a re-execution disagrees: lane 4 is loaded with zero instead of the first lane value (Replay and vote)"
mac_array_1200_eco,7,19,replay_control,rtl/replay_control.sv:569,port,,"spare in a slot, STUCK on the first lane of a pair: after UNCORRECTABLE the second lane does not take the first value and the step is re-executed without end (Replay and vote)"
mac_array_1200_eco,7,26,replay_control,rtl/replay_control.sv:412,port,,as 31 (Lane map writes)
mac_array_1200_eco,7,29,replay_control,rtl/replay_control.sv:649,port,,"six events queued in partition 4 and a take: entry 5 lane bit 1 inverted, FAULT_LOG lane wrong (Fault events and the log)"
mac_array_1200_eco,7,30,lane,rtl/lane.sv:101,none,reset_reload,
mac_array_1200_eco,7,100,replay_control,rtl/replay_control.sv:539,port,,"retire a lane so lane 4 holds a slot, STUCK on its partner: lane 4 drops the re-executed step (Replay and vote)"
mac_array_1200_eco,7,106,replay_control,rtl/replay_control.sv:212,port,,"as 6: retirement counted through while the other pair replay blocks its start, the retirement never takes effect and LANE_MAP 28:24 stays clear (Replay and vote)"
mac_array_1200_eco,8,0,replay_control,rtl/replay_control.sv:510,port,,as 16 with lane 0 as spare: ONCE hits a replay (Fault injection)
mac_array_1200_eco,8,9,result_collector,rtl/result_collector.sv:48,none,write_second,
mac_array_1200_eco,8,18,replay_control,rtl/replay_control.sv:602,port,,three events queued with a PERMANENT in entry 2 and a take: logged as TRANSIENT (Fault events and the log)
mac_array_1200_eco,8,26,replay_control,rtl/replay_control.sv:536,port,,as 94 with the re-executed step dropped (Replay and vote)
mac_array_1200_eco,8,28,lane_partition,rtl/lane_partition.sv:389,port,,INJECT IDLE on lane 3: no flip and no TRANSIENT entry in the mutant; STUCK on lane 3 flips it every idle cycle (Fault injection)
mac_array_1200_eco,8,90,replay_control,rtl/replay_control.sv:543,port,,"as 17: idle during the re-execution after an IDLE flip, act_ready reopens early (Phases, STATUS)"
mac_array_1200_eco,8,99,replay_control,rtl/replay_control.sv:524,port,,"LANE_MAP[2] makes lane 2 the spare, a later LANE_MAP puts it back in a slot: the steps it took as spare are still in its pipeline and land on the cleared accumulator, the pair mismatches and an extra TRANSIENT entry is logged (Lane map writes, Replay and vote); seen in a difference run with every spare so changed"
mac_array_1200_eco,8,100,lane,rtl/lane.sv:91,port,,as 120 for lane 4 (Fault injection)
mac_array_1200_eco,9,3,ring_node,rtl/ring_node.sv:141,none,header_load,
mac_array_1200_eco,9,4,operand_crossbar,rtl/operand_crossbar.sv:23,none,zero_weight,
mac_array_1200_eco,9,8,pair_checker,rtl/pair_checker.sv:20,none,checker_chain,
mac_array_1200_eco,9,20,replay_control,rtl/replay_control.sv:200,port,,"both pairs mismatch, pair 0 retires its lane, pair 1 vote in the next cycle retires too and overrides it (the design logs PERMANENT and keeps pair 1 lane), LANE_MAP 28:24 differs (Requests that meet)"
mac_array_1200_eco,9,24,replay_control,rtl/replay_control.sv:569,port,,"retire a second-slot lane of pair 1 so lane 4 takes it, re-execution disagrees: lane 4 loaded with zero (Replay and vote)"
mac_array_1200_eco,9,25,replay_control,rtl/replay_control.sv:536,port,,as 121 (Replay and vote)
mac_array_1200_eco,9,29,register_file,rtl/register_file.sv:80,none,sticky_drop,
mac_array_1200_eco,9,92,replay_control,rtl/replay_control.sv:543,port,,as 95 for lane 2 (Fault injection)
mac_array_1200_eco,9,102,replay_control,rtl/replay_control.sv:516,port,,"LANE_MAP makes lane 0 the spare, stream with gaps, retire a lane: refill uses valid bits of the wrong stages (Replay and vote)"
mac_array_1200_eco,10,9,act_loader,rtl/act_loader.sv:125,port,,"WEIGHT_LOAD written while the array is idle: the drain counts from its first cycle and wgt_ready rises one cycle earlier than in the design, seen in every bench run of a difference run (Phases states no bound for that rise)"
mac_array_1200_eco,10,24,register_file,rtl/register_file.sv:371,none,reset_reload,
mac_array_1200_eco,10,25,replay_control,rtl/replay_control.sv:494,port,,as 103 (Replay and vote)
mac_array_1200_eco,10,26,replay_control,rtl/replay_control.sv:626,port,,over 1024 vectors with two events queued: entry 1 loses bit 10 of its vector count (Fault events and the log)
mac_array_1200_eco,10,96,register_file,rtl/register_file.sv:334,none,idle_data,
mac_array_1200_eco,10,100,replay_control,rtl/replay_control.sv:516,port,,"LANE_MAP makes lane 1 the spare, retire a lane: the refill valid bits are inverted (Replay and vote)"
mac_array_1200_eco,10,103,register_file,rtl/register_file.sv:243,none,quiet_count,
mac_array_1200_eco,10,104,replay_control,rtl/replay_control.sv:541,port,,"LANE_MAP puts lane 0 in pair 1, spare in a slot, stream with gaps: re-execution takes valid bits of stages A and R for M and I (Replay and vote)"
mac_array_1200_eco,10,108,replay_control,rtl/replay_control.sv:82,port,,as 81 (Replay and vote)
mac_array_1200_eco,11,4,replay_control,rtl/replay_control.sv:372,port,,"retire a lane during a stream: refill order R, A, I instead of R, M, I, the new lane computes wrong steps (Replay and vote)"
mac_array_1200_eco,11,91,replay_control,rtl/replay_control.sv:82,port,,"as 81: the lane of that copy in an odd slot is taken as a first lane, vote loads go wrong (Replay and vote). Would be none for an even slot"
mac_array_1200_eco,11,100,replay_control,rtl/replay_control.sv:270,port,,the first outvote of any lane logs PERMANENT and retires it (Replay and vote)
mac_array_1200_eco,11,101,replay_control,rtl/replay_control.sv:207,port,,as 6 (Replay and vote)
mac_array_1200_eco,11,102,lane,rtl/lane.sv:48,port,,as 120 for lane 4 (Fault injection)
mac_array_1200_eco,12,18,replay_control,rtl/replay_control.sv:491,port,,retire a lane during a stream: the refill of the retiring pair takes history A operands (Replay and vote)
mac_array_1200_eco,12,23,replay_control,rtl/replay_control.sv:510,none,retire_hold,
mac_array_1200_eco,12,98,replay_control,rtl/replay_control.sv:543,port,,"spare in a slot, ONCE on lane 0 at a word that is in flight during a re-execution: the design hits it, the mutant marks it a replay and hits the next vector, FAULT_LOG vector count differs (Fault injection)"
mac_array_1200_eco,12,102,replay_control,rtl/replay_control.sv:428,port,,"as 17: idle during the re-execution after an IDLE flip, act_ready reopens early (Phases, STATUS)"
mac_array_1200_eco,12,104,replay_control,rtl/replay_control.sv:539,port,,"retire a lane so lane 4 holds a slot, STUCK on its partner: lane 4 drops the re-executed step (Replay and vote)"
