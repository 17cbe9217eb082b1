--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -184,6 +184,14 @@
   logic [4:0]              drop_count;
   logic [16:0]             lost_sum;
 
+  // DEGRADED NOTICE
+  logic [1:0]              settle;
+  logic                    settled;
+  logic [PARTITIONS-1:0]   retired_any;
+  logic [PARTITIONS-1:0]   degraded;
+  logic                    irq_degraded;
+  logic                    irq_degraded_enable;
+
   // CTRL AND INJECT
   // Writes are held as pending changes and reach the partitions only while
   // the stream is closed. A second write before the send replaces the first
@@ -522,7 +530,47 @@
         lost_count <= lost_count + 16'(lost_sum);
       end
 
-      fault_irq <= |(irq_enable & {irq_lost, irq_any, |uncorrectable});
+      fault_irq <= |({irq_degraded_enable, irq_enable} & {irq_degraded, irq_lost, irq_any, |uncorrectable});
+    end
+  end
+
+  // DEGRADED NOTICE
+  // A partition is degraded once any of its lanes is retired, which only rst_n undoes. The retired lanes
+  // come back from the partitions through registers without a reset, so a partition's map from before
+  // a reset can stand in the status stage in the first cycle after the top's release. The retired
+  // lanes are taken only from the fourth cycle after the release on.
+  always_comb begin
+    for (int p = 0; p < PARTITIONS; p++) begin
+      retired_any[p] = |map_retired_q[p];
+    end
+  end
+
+  assign settled = settle == 2'd3;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      settle <= 2'd0;
+      degraded <= '0;
+      irq_degraded <= 1'b0;
+      irq_degraded_enable <= 1'b0;
+    end else begin
+      if (!settled) begin
+        settle <= settle + 2'd1;
+      end
+      if (settled) begin
+        degraded <= degraded | retired_any;
+      end
+
+      // A rise in the cycle of a clearing write leaves the bit set.
+      if (settled && (|(retired_any & ~degraded))) begin
+        irq_degraded <= 1'b1;
+      end else if (write_strobe && access_addr == REG_IRQ_STATUS && access_wdata[3]) begin
+        irq_degraded <= 1'b0;
+      end
+
+      if (write_strobe && access_addr == REG_IRQ_ENABLE) begin
+        irq_degraded_enable <= access_wdata[3];
+      end
     end
   end
 
@@ -542,9 +590,12 @@
     read_value = 32'd0;
     case (access_addr)
       REG_CTRL: read_value[7:0] = ctrl_value;
-      REG_STATUS: read_value[2:0] = {credits_full & loader_empty & (&idle_q), change_pending, load_busy};
-      REG_IRQ_ENABLE: read_value[2:0] = irq_enable;
-      REG_IRQ_STATUS: read_value[2:0] = {irq_lost, irq_any, |uncorrectable};
+      REG_STATUS: begin
+        read_value[2:0] = {credits_full & loader_empty & (&idle_q), change_pending, load_busy};
+        read_value[15:8] = degraded;
+      end
+      REG_IRQ_ENABLE: read_value[3:0] = {irq_degraded_enable, irq_enable};
+      REG_IRQ_STATUS: read_value[3:0] = {irq_degraded, irq_lost, irq_any, |uncorrectable};
       REG_UNCORRECTABLE: read_value[CHANNELS-1:0] = uncorrectable;
       REG_FAULT_STICKY: read_value[PARTITIONS-1:0] = sticky;
       REG_FAULT_LOST: read_value[15:0] = lost_count;
