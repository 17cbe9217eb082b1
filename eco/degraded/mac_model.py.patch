--- a/model/mac_model.py
+++ b/model/mac_model.py
@@ -62,6 +62,10 @@
 INJECT_STUCK = 2
 INJECT_IDLE = 3
 
+# DEGRADED NOTICE
+IRQ_DEGRADED = 0x8
+DEGRADED_SHIFT = 8
+
 # RING
 NODE_ID = 1
 RING_OK = 0
@@ -348,6 +352,7 @@
         self.results = []
         self.events = []
         self.burst = None
+        self.degraded = 0
 
     # STREAMS
 
@@ -445,7 +450,19 @@
 
     # FAULT EVENTS
 
+    def degraded_now(self):
+        return sum(1 << part.index for part in self.partitions if part.retired)
+
+    def note_degraded(self):
+        # Bit 3 rises with any new DEGRADED bit, whatever IRQ_ENABLE holds. A second retirement in a
+        # partition adds no bit, so it sets nothing.
+        degraded = self.degraded_now()
+        if degraded & ~self.degraded:
+            self.irq_status |= IRQ_DEGRADED
+        self.degraded = degraded
+
     def take_events(self, events):
+        self.note_degraded()
         # Events go straight to the log. A partition's queue that overflows would lose some of them instead,
         # which only happens when faults persist in several pairs, so such runs compare totals alone, unless
         # a burst is timed (start_burst).
@@ -529,9 +546,9 @@
             self.ctrl = data & 0xFF
             self.queue_change("ctrl", self.ctrl)
         elif address == REG_IRQ_ENABLE:
-            self.irq_enable = data & 0x7
+            self.irq_enable = data & 0xF
         elif address == REG_IRQ_STATUS:
-            self.irq_status &= ~(data & 0x6)
+            self.irq_status &= ~(data & 0xE)
         elif address == REG_UNCORRECTABLE:
             self.uncorrectable &= ~(data & CHANNEL_MASK)
         elif address == REG_FAULT_STICKY:
@@ -572,6 +589,7 @@
         elif address == REG_STATUS:
             pending = 1 if any(kind != "load" for kind, _ in self.changes) else 0
             value = (1 if self.load_busy else 0) | (pending << 1) | ((1 if self.idle() else 0) << 2)
+            value |= self.degraded << DEGRADED_SHIFT
             # An armed load that waits for its words may or may not count as a busy loader.
             if self.load_busy and self.at_boundary():
                 mask &= ~0x4
