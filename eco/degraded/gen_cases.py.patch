--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -8,10 +8,10 @@
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 from mac_model import (  # noqa: E402
-    ACT_DEPTH, CHANNEL_MASK, CHANNELS, IDENTITY_MAP, INJECT_IDLE, INJECT_OFF, INJECT_ONCE, INJECT_STUCK, LANE_NONE,
-    LANES, MAP_MASK, MASK32, NODE_ID, PARTITIONS, REG_CTRL, REG_FAULT_LOG, REG_FAULT_LOST, REG_FAULT_STICKY, REG_INJECT0,
-    REG_INJECT1, REG_IRQ_ENABLE, REG_IRQ_STATUS, REG_LANE_MAP, REG_STATUS, REG_UNCORRECTABLE, REG_WEIGHT_LOAD,
-    LANE_PAIRS, RESULT_BITS, RETIRED_SHIFT, SLOTS, SPARE, MacArray, inject_value, pack_map,
+    ACT_DEPTH, CHANNEL_MASK, CHANNELS, IDENTITY_MAP, INJECT_IDLE, INJECT_OFF, INJECT_ONCE, INJECT_STUCK, IRQ_DEGRADED,
+    LANE_NONE, LANES, MAP_MASK, MASK32, NODE_ID, PARTITIONS, REG_CTRL, REG_FAULT_LOG, REG_FAULT_LOST, REG_FAULT_STICKY,
+    REG_INJECT0, REG_INJECT1, REG_IRQ_ENABLE, REG_IRQ_STATUS, REG_LANE_MAP, REG_STATUS, REG_UNCORRECTABLE,
+    REG_WEIGHT_LOAD, LANE_PAIRS, RESULT_BITS, RETIRED_SHIFT, SLOTS, SPARE, MacArray, inject_value, pack_map,
 )
 
 ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
@@ -40,6 +40,10 @@
 OP_MARK = 0x12
 OP_LOG_TOTAL = 0x13
 OP_START = 0x14
+OP_BOUND = 0x15
+OP_RACE = 0x16
+OP_RACE_DONE = 0x17
+OP_FIRST_READ = 0x18
 
 RING_NOWAIT = 1 << 16
 RING_MAY_BE_LOST = 1 << 17
@@ -59,6 +63,7 @@
 RESET_RING_DURING = 2
 RESET_ACT_HIGH = 4                    # act_ready high and steady when rst_n falls
 RESET_WGT_HIGH = 8                    # wgt_ready high and steady when rst_n falls
+RESET_SHORT = 16                      # rst_n low for 0.4 of a period, between two clk edges
 RESET_PULSE = 32                      # rst_n low between two clk edges
 PULSE_PHASE = 430                     # a pulse falls 0.4 ns after the edge at 0.937 ns, rises halfway to the next
 
@@ -68,6 +73,12 @@
 FIGURE_SHORT = 2
 RATE_TOLERANCE = 0.03
 
+# DEGRADED NOTICE
+NOTICE_BOUND = 19
+# Rise of IRQ_STATUS bit 3 aimed this many edges after the clearing write, one list per reset. None
+# calibrates the write's delay.
+RACE_ROUNDS = ([None, 1, 0, -1], [0, 0, 1, 0], [-1, 0, 0, 1])
+
 
 class Rng:
     """Random numbers from getrandbits alone, so every Python 3 gives the same cases."""
@@ -156,7 +167,8 @@
     def words(self, count):
         return [self.rng.bits(64) for _ in range(count)]
 
-    def send(self, words, gap=0):
+    def feed(self, words):
+        """Words through the model; returns the first one's index and the results they complete."""
         start = len(self.act)
         self.act += words
         count = 0
@@ -164,8 +176,12 @@
             self.model.held_words.append(word)
             self.model.run()
             count += self.settle(announce=False)
-        self.emit(OP_SEND, start, len(words), gap, count)
         self.words_since_reset += len(words)
+        return start, count
+
+    def send(self, words, gap=0):
+        start, count = self.feed(words)
+        self.emit(OP_SEND, start, len(words), gap, count)
         return start
 
     def vectors(self, count, gap=0):
@@ -345,6 +361,28 @@
     def ring_reset(self, low_cycles, offset=RING_RESET_OFFSET, lead=0, words=(0, 0)):
         self.emit(OP_RING_RESET, low_cycles, offset, lead, words[0], words[1])
 
+    # DEGRADED NOTICE
+
+    def notice_bound(self, limit=NOTICE_BOUND):
+        """One vector into the idle array; the step of its first word must retire a lane."""
+        self.quiet()
+        words = self.words(self.model.vector_length())
+        start, count = self.feed(words)
+        self.emit(OP_BOUND, start, len(words), limit, count)
+
+    def race(self, target):
+        """A write that clears IRQ_STATUS bit 3 and a vector whose first word retires a lane, the rise aimed
+        target edges after the write (None: after its response). The bench judges bit 3 from fault_irq."""
+        self.quiet()
+        self.model.write(REG_IRQ_STATUS, IRQ_DEGRADED)
+        words = self.words(self.model.vector_length())
+        start, count = self.feed(words)
+        self.emit(OP_RACE, start, len(words), count, 0 if target is None else target, 1 if target is None else 0)
+
+    def first_read(self, address, tries=8):
+        _, value, mask = self.model.read(address)
+        self.emit(OP_FIRST_READ, header(0, address), value, mask, tries)
+
 
 # LANE MAPS
 PAIRS_EXCHANGED = [2, 3, 0, 1] + IDENTITY_MAP[4:]
@@ -665,6 +703,7 @@
     case.check_log()
     case.check_irq()
     case.read(REG_UNCORRECTABLE)
+    # Partition 1 retired lane 1 above, so IRQ_STATUS bit 3 (degraded) is set in both reads from release 1.2.
     case.read(REG_IRQ_STATUS)
     case.write(REG_IRQ_STATUS, 0x1)
     case.read(REG_UNCORRECTABLE)
@@ -848,6 +887,10 @@
         case.inject(1, 3, part.map[2 * pair], 27, INJECT_ONCE, 5)
         case.vectors(2)
         case.check_log()
+
+    # degraded notice
+    notice_partitions(case)
+    notice_handler(case)
     return case
 
 
@@ -945,6 +988,8 @@
     case.log_total()
     case.read(REG_UNCORRECTABLE)
     case.read(REG_FAULT_STICKY)
+    # Lane 0 retired in every partition above and bit 3 (degraded) was never cleared, so from release 1.2
+    # it is set in this read and in the last one of the case.
     case.read(REG_IRQ_STATUS)
     case.check_irq()
     case.write(REG_IRQ_STATUS, 0x4)
@@ -993,6 +1038,9 @@
     case.read(REG_FAULT_STICKY)
     case.read(REG_UNCORRECTABLE)
     case.check_irq()
+
+    # degraded notice with a full log
+    notice_log_full(case)
     return case
 
 
@@ -1008,6 +1056,7 @@
     # writes of all ones and read-only registers
     case.write(REG_CTRL, 0xFFFFFF07)
     case.read(REG_CTRL)
+    # Bit 3 (degraded) is writable from release 1.2, so these two reads give 0x8 and 0xF.
     case.write(REG_IRQ_ENABLE, 0xFFFFFFF8)
     case.read(REG_IRQ_ENABLE)
     case.write(REG_IRQ_ENABLE, 0xFFFFFFFF)
@@ -1227,6 +1276,9 @@
     case.main_reset(30, flags=RESET_WGT_HIGH, phase=READY_PHASE)
     case.write(REG_CTRL, 7)
     case.vectors(2)
+
+    # degraded notice across resets
+    notice_resets(case)
     return case
 
 
@@ -1314,6 +1366,9 @@
     for partition in range(PARTITIONS):
         case.read(REG_LANE_MAP + partition, quiet=partition == 0)
     case.read(REG_FAULT_LOST)
+
+    # clearing writes around the rise of IRQ_STATUS bit 3
+    notice_race(case)
     return case
 
 
@@ -1353,6 +1408,236 @@
     return case
 
 
+# DEGRADED NOTICE
+def notice_lane(partition):
+    return partition % SLOTS
+
+
+def upset(case, partitions):
+    """First outvote of each partition's notice lane, by an upset while idle."""
+    for partition in partitions:
+        case.inject(0, partition, notice_lane(partition), partition % 32, INJECT_IDLE)
+
+
+def arm_retirement(case, partition, word=0, lane=None):
+    """Second outvote of the lane at a step of the next vector, which retires it."""
+    lane = notice_lane(partition) if lane is None else lane
+    case.inject(0, partition, lane, (partition + 13) % 32, INJECT_ONCE, word)
+
+
+def notice_reads(case, partition):
+    case.read(REG_STATUS)
+    case.read(REG_LANE_MAP + partition)
+    case.read(REG_IRQ_STATUS)
+    case.check_irq()
+
+
+def notice_partitions(case):
+    case.main_reset(30)
+    case.write(REG_CTRL, 3)
+    upset(case, range(PARTITIONS))
+    case.check_log()
+    case.mark()
+
+    # partition 0 at IRQ_ENABLE's reset value
+    arm_retirement(case, 0, 2)
+    case.vectors(1)
+    notice_reads(case, 0)
+    case.read(REG_IRQ_ENABLE)
+    case.write(REG_IRQ_ENABLE, IRQ_DEGRADED)
+    case.check_irq()
+    case.write(REG_IRQ_STATUS, IRQ_DEGRADED)
+    case.check_irq()
+
+    # partition 1 at the first word of a vector into the idle array
+    arm_retirement(case, 1, 0)
+    case.notice_bound()
+    notice_reads(case, 1)
+    case.write(REG_IRQ_STATUS, IRQ_DEGRADED)
+    case.check_irq()
+
+    # partitions 2 to 4, 6 and 7, one at a time
+    for partition in (2, 3, 4, 6, 7):
+        arm_retirement(case, partition, partition % 4)
+        case.vectors(1)
+        notice_reads(case, partition)
+        case.write(REG_IRQ_STATUS, IRQ_DEGRADED)
+        case.read(REG_IRQ_STATUS)
+        case.check_irq()
+    case.mark()
+
+    # the spare's own retirement: lane 4 takes lane 1's slot, then retires
+    case.lane_map(5, replaced(1, SPARE))
+    case.read(REG_LANE_MAP + 5)
+    case.inject(0, 5, SPARE, 3, INJECT_IDLE)
+    arm_retirement(case, 5, 1, SPARE)
+    case.vectors(1)
+    notice_reads(case, 5)
+    case.write(REG_IRQ_STATUS, IRQ_DEGRADED)
+    case.check_irq()
+
+    case.check_log()
+    case.mark()
+
+
+def notice_handler(case):
+    case.main_reset(30)
+    case.write(REG_CTRL, 3)
+    case.write(REG_IRQ_ENABLE, IRQ_DEGRADED)
+    upset(case, range(4))
+    arm_retirement(case, 0, 1)
+    case.vectors(1)
+    case.check_irq()
+
+    # handler order, with a rise between its clear and its read
+    case.write(REG_IRQ_STATUS, IRQ_DEGRADED)
+    arm_retirement(case, 1, 2)
+    case.vectors(1)
+    case.read(REG_STATUS)
+    case.read(REG_IRQ_STATUS)
+    case.check_irq()
+    case.write(REG_IRQ_STATUS, IRQ_DEGRADED)
+    case.read(REG_STATUS)
+    case.check_irq()
+
+    # a rise after the handler's read holds fault_irq for its next pass
+    arm_retirement(case, 2, 3)
+    case.vectors(1)
+    case.check_irq()
+    case.write(REG_IRQ_STATUS, IRQ_DEGRADED)
+    case.read(REG_STATUS)
+    case.check_irq()
+
+    # read first and clear after: the rise between them is cleared unseen
+    case.read(REG_STATUS)
+    arm_retirement(case, 3, 0)
+    case.vectors(1)
+    case.write(REG_IRQ_STATUS, IRQ_DEGRADED)
+    case.check_irq()
+    case.read(REG_IRQ_STATUS)
+    case.read(REG_STATUS)
+
+    # partitions 4 and 5 in one cycle set bit 3 once
+    upset(case, (4, 5))
+    arm_retirement(case, 4, 1)
+    arm_retirement(case, 5, 1)
+    case.vectors(1)
+    notice_reads(case, 4)
+    case.read(REG_LANE_MAP + 5)
+    case.write(REG_IRQ_STATUS, IRQ_DEGRADED)
+    case.read(REG_IRQ_STATUS)
+    case.check_irq()
+    case.vectors(2)
+    case.read(REG_STATUS)
+    case.read(REG_IRQ_STATUS)
+    case.mark()
+
+
+def notice_log_full(case):
+    case.main_reset(30)
+    case.write(REG_CTRL, 7)
+    case.write(REG_IRQ_ENABLE, IRQ_DEGRADED)
+    for partition in range(PARTITIONS):
+        case.inject(0, partition, 0, partition, INJECT_ONCE, 2)
+        case.inject(1, partition, fit_lane(3), 12 + partition, INJECT_ONCE, 2)
+    case.vectors(1)
+    case.read(REG_FAULT_LOST)
+
+    # The retirement's PERMANENT entry is lost to the full log, and bit 3 still rises in time.
+    arm_retirement(case, 4, 0, 0)
+    case.notice_bound()
+    case.read(REG_FAULT_LOST)
+    case.read(REG_IRQ_STATUS)
+    case.read(REG_STATUS)
+    case.read(REG_LANE_MAP + 4)
+    case.check_irq()
+    case.check_log()
+
+
+def notice_resets(case):
+    case.quiet()
+    case.write(REG_CTRL, 7)
+    case.write(REG_IRQ_ENABLE, IRQ_DEGRADED)
+    upset(case, (1, 6))
+    arm_retirement(case, 1, 3)
+    arm_retirement(case, 6, 5)
+    case.vectors(2)
+    case.read(REG_STATUS)
+    case.read(REG_IRQ_STATUS)
+    case.check_irq()
+    case.mark()
+
+    # ring reset alone, with traffic, and reads at once after the release
+    case.res_mode(1, 30, 20, 30)
+    case.vectors(20, gap=10)
+    case.emit(OP_WAIT, 30)
+    case.ring_reset(4)
+    for address, mask in ((REG_IRQ_STATUS, IRQ_DEGRADED), (REG_STATUS, 0xFF00), (REG_IRQ_ENABLE, MASK32)):
+        _, value, _ = case.model.read(address)
+        case.emit(OP_RING | (1 << 8) | RING_NOWAIT, header(0, address), 0, value, mask)
+    case.emit(OP_RING_WAIT, 2000)
+    case.quiet()
+    case.res_mode(0)
+    case.read(REG_STATUS)
+    case.read(REG_IRQ_STATUS)
+    case.check_irq()
+    case.mark()
+
+    # main reset in mid-traffic, and the first read that the node answers
+    case.res_mode(1, 30, 20, 30)
+    case.vectors(30, gap=10)
+    case.emit(OP_WAIT, 40)
+    case.main_reset(30)
+    case.first_read(REG_IRQ_STATUS)
+    case.read(REG_STATUS)
+    case.read(REG_IRQ_ENABLE)
+    case.res_mode(0)
+    case.write(REG_IRQ_ENABLE, IRQ_DEGRADED)
+    case.check_irq()
+    case.write(REG_CTRL, 7)
+    case.vectors(2)
+    case.mark()
+
+    # A main reset pulse that no clk edge sees. The partitions reset an edge after the top, so a retirement
+    # from before the reset must not look like a new one.
+    upset(case, (3,))
+    arm_retirement(case, 3, 0)
+    case.vectors(1)
+    case.read(REG_STATUS)
+    case.check_irq()
+    case.quiet()
+    case.main_reset(flags=RESET_SHORT)
+    case.first_read(REG_IRQ_STATUS)
+    case.read(REG_STATUS)
+    case.read(REG_IRQ_ENABLE)
+    case.read(REG_LANE_MAP + 3)
+    case.write(REG_IRQ_ENABLE, IRQ_DEGRADED)
+    case.check_irq()
+    case.write(REG_CTRL, 7)
+    case.vectors(2)
+    case.read(REG_IRQ_STATUS)
+    case.check_irq()
+
+
+def notice_race(case):
+    case.main_reset(30)
+    for round_index, targets in enumerate(RACE_ROUNDS):
+        if round_index:
+            case.main_reset(30)
+        case.write(REG_IRQ_ENABLE, IRQ_DEGRADED)
+        for partition in range(PARTITIONS):
+            case.inject(0, partition, notice_lane(partition), partition, INJECT_ONCE, 0)
+        case.vectors(1)
+        for trial, target in enumerate(targets):
+            arm_retirement(case, 2 * trial, 0)
+            case.notice_bound()
+            arm_retirement(case, 2 * trial + 1, 0)
+            case.race(target)
+            case.read(REG_STATUS)
+            case.write(REG_IRQ_STATUS, IRQ_DEGRADED)
+    case.emit(OP_RACE_DONE, 1)
+
+
 def all_cases():
     return [
         case_workload(),
