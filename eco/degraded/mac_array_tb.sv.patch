--- a/tb/mac_array_tb.sv
+++ b/tb/mac_array_tb.sv
@@ -8,6 +8,7 @@
   localparam int WGT_DEPTH = 65536;
   localparam int RES_DEPTH = 4096;
   localparam int LOG_SET = 64;
+  localparam string CASES = "build/degraded/tests/cases/";
   localparam int HISTORY = 64;
 
   // COMMAND CODES
@@ -32,6 +33,10 @@
   localparam logic [7:0] OP_MARK = 8'h12;
   localparam logic [7:0] OP_LOG_TOTAL = 8'h13;
   localparam logic [7:0] OP_START = 8'h14;
+  localparam logic [7:0] OP_BOUND = 8'h15;
+  localparam logic [7:0] OP_RACE = 8'h16;
+  localparam logic [7:0] OP_RACE_DONE = 8'h17;
+  localparam logic [7:0] OP_FIRST_READ = 8'h18;
 
   // RING ACCESS FLAGS
   localparam int RING_NOWAIT = 1 << 16;
@@ -57,6 +62,7 @@
   localparam int RESET_RING_DURING = 2;            // ring accesses while rst_n is low
   localparam int RESET_ACT_HIGH = 4;               // act_ready is high when rst_n falls and stays so at edge 1
   localparam int RESET_WGT_HIGH = 8;               // wgt_ready is high when rst_n falls and stays so at edge 1
+  localparam int RESET_SHORT = 16;                 // rst_n low for 0.4 of a period, between two clk edges
   localparam int RESET_PULSE = 32;                 // rst_n low between two clk edges, after the last word sent
 
   // CLOCKS AND RESETS
@@ -383,6 +389,7 @@
   logic [31:0] out_mask;
   int out_flags;
   int out_edge;
+  int out_cycle;                                   // clk edges counted when the header went out
   int response_state = 0;
   int response_status;
   int chain_edge = -1;
@@ -501,6 +508,7 @@
           out_mask = own_mask.pop_front();
           out_flags = own_flags.pop_front();
           out_edge = m + 1;
+          out_cycle = cycle;
           outstanding = 1'b1;
           foreign_due = foreign_lead;
           word = out_header;
@@ -709,6 +717,10 @@
     #(period_ns * phase / 1000.0);
     if ((flags & RESET_ACT_HIGH) && act_ready !== 1'b1) fail("act_ready not high when rst_n falls");
     if ((flags & RESET_WGT_HIGH) && wgt_ready !== 1'b1) fail("wgt_ready not high when rst_n falls");
+    if (flags & RESET_SHORT) begin
+      short_reset(next_result);
+      return;
+    end
     rst_n = 1'b0;
     fork
       check_ready_fall(flags, phase);
@@ -796,6 +808,172 @@
     end
   endtask
 
+  // A pulse that no clk edge samples low. The case keeps the sources idle, so no word meets it.
+  task automatic short_reset(input int next_result);
+    rst_n = 1'b0;
+    load_remaining = 0;
+    act_fence = -1;
+    rate_on = 1'b0;
+    act_flush = 1'b1;
+    wgt_flush = 1'b1;
+    #(period_ns * 0.4);
+    rst_n = 1'b1;
+    res_index = next_result;
+    res_total = next_result;
+    act_count = 0;
+    check_release();
+  endtask
+
+  // DEGRADED NOTICE
+  localparam int HISTORY_EDGES = 1024;
+  bit irq_history [HISTORY_EDGES];
+  int notice_delay = -1;                           // accepting edge to the edge that sets IRQ_STATUS bit 3
+  int crossing_delay = -1;                         // header sent to the edge of its write, in clk edges
+  int bound_low = 1 << 30;
+  int bound_high = -1;
+  int races = 0;
+  int coincidences = 0;
+
+  // Sampled at edge n, fault_irq holds what edge n-1 gave it.
+  always @(posedge clk) irq_history[cycle % HISTORY_EDGES] = fault_irq;
+
+  function automatic bit irq_after(input int edge_index);
+    return irq_history[(edge_index + 1) % HISTORY_EDGES];
+  endfunction
+
+  task automatic offer_words(input int first, input int count);
+    accept_cycle[first] = -1;
+    for (int i = 0; i < count; i++) begin
+      act_queue.push_back(first + i);
+      act_gap_queue.push_back(0);
+    end
+  endtask
+
+  task automatic wait_accepted(input int index);
+    while (accept_cycle[index] < 0) @(posedge clk);
+    #(EDGE_DELTA_NS);
+  endtask
+
+  // A vector that enters an idle array and retires a lane at its first word, with IRQ_ENABLE = 0x8.
+  task automatic notice_bound(input int first, input int count, input int limit, input int results);
+    int accepted;
+    int high;
+    if (fault_irq !== 1'b0) fail("fault_irq high before the retiring vector");
+    res_total += results;
+    offer_words(first, count);
+    wait_accepted(first);
+    accepted = accept_cycle[first];
+    wait_clk(limit + 20 - (cycle - accepted));
+    high = -1;
+    for (int edge_index = accepted; edge_index < cycle - 1 && high < 0; edge_index++)
+      if (irq_after(edge_index)) high = edge_index;
+    if (high < 0) begin
+      fail($sformatf("fault_irq still low %0d edges after the word that retires a lane", cycle - 1 - accepted));
+      return;
+    end
+    $display("degraded notice: fault_irq high from edge %0d after the accepting edge, bound %0d", high - accepted,
+             limit);
+    if (high - accepted > limit)
+      fail($sformatf("fault_irq high from edge %0d after the accepting edge, later than the bound of %0d",
+                     high - accepted, limit));
+    if (high - accepted < bound_low) bound_low = high - accepted;
+    if (high - accepted > bound_high) bound_high = high - accepted;
+    notice_delay = high - accepted - 1;
+  endtask
+
+  // One clearing write of IRQ_STATUS bit 3 against the rise of another partition's retirement. An earlier
+  // retirement holds bit 3 and fault_irq (IRQ_ENABLE = 0x8), so the edge of the write shows as the fall of
+  // fault_irq unless a rise meets it. The word is aimed so that the rise falls target edges after the write.
+  // A calibrating trial offers it after the response instead, to learn the write's delay.
+  task automatic race(input int first, input int count, input int results, input int target, input bit calibrate);
+    logic [31:0] request;
+    int done;
+    int aim;
+    int accepted;
+    int rise_edge;
+    int fall;
+    int rise;
+    int write_edge;
+    bit expected;
+    request = own_request(1'b1, REG_IRQ_STATUS);
+    if (fault_irq !== 1'b1) fail("fault_irq low before the race, expected an earlier retirement to hold it");
+    if (notice_delay < 0 || (!calibrate && crossing_delay < 0)) begin
+      fail("race before the delays were measured");
+      return;
+    end
+    res_total += results;
+    done = own_done;
+    ring_access(request, 32'h8, 32'h8, 32'hFFFF_FFFF, 32'h0000_0100 | RING_TIMED | RING_NOWAIT, 32'h0);
+    while (!(outstanding && out_header == request)) @(posedge clk);
+    #(EDGE_DELTA_NS);
+    if (calibrate) begin
+      while (own_done == done) @(posedge clk);
+      aim = cycle + 2;
+    end else begin
+      aim = out_cycle + crossing_delay + target - notice_delay;
+    end
+
+    // The word pushed after edge aim-1 is offered at the next falling edge and taken at edge aim.
+    while (cycle < aim) begin
+      @(posedge clk);
+      #(EDGE_DELTA_NS);
+    end
+    offer_words(first, count);
+    wait_accepted(first);
+    accepted = accept_cycle[first];
+    rise_edge = accepted + notice_delay;
+    while (own_done == done || cycle < rise_edge + 40) @(posedge clk);
+
+    fall = -1;
+    rise = -1;
+    for (int edge_index = out_cycle; edge_index < cycle - 1; edge_index++) begin
+      if (fall < 0 && irq_after(edge_index - 1) && !irq_after(edge_index)) fall = edge_index;
+      else if (fall >= 0 && rise < 0 && irq_after(edge_index)) rise = edge_index;
+    end
+    races++;
+    if (fall < 0 && calibrate) begin
+      fail("fault_irq stayed high through a clearing write well ahead of the rise");
+      expected = 1'b1;
+    end else if (fall < 0) begin
+      // No edge of fault_irq: the write cleared bit 3 in the edge that set it again.
+      coincidences++;
+      expected = 1'b1;
+      $display("race %0d: bit 3 set at edge %0d, clearing write in the same edge", races, rise_edge);
+    end else begin
+      write_edge = fall - 1;
+      crossing_delay = write_edge - out_cycle;
+      $display("race %0d: bit 3 set at edge %0d, clearing write at edge %0d (%0d after the header)", races, rise_edge,
+               write_edge, crossing_delay);
+      if (write_edge == rise_edge) begin
+        fail($sformatf("clearing write at edge %0d cleared the rise of bit 3 in the same edge", write_edge));
+        expected = 1'b0;
+      end else if (write_edge > rise_edge) begin
+        expected = 1'b0;
+        if (rise >= 0)
+          fail($sformatf("fault_irq high again from edge %0d after the clear at edge %0d", rise, write_edge));
+      end else begin
+        expected = 1'b1;
+        if (rise != rise_edge + 1)
+          fail($sformatf("fault_irq high again from edge %0d after the clear, expected %0d", rise, rise_edge + 1));
+      end
+    end
+    ring_access(own_request(1'b0, REG_IRQ_STATUS), 32'h0, {28'h0, expected, 3'h0}, 32'h8, 32'h0000_0100 | RING_TIMED,
+                32'h0);
+  endtask
+
+  // The first read that the node answers after a reset; earlier tries may meet the main reset.
+  task automatic first_read(input logic [31:0] header, input logic [31:0] expect_data, input logic [31:0] mask,
+                            input int tries);
+    int count;
+    count = 0;
+    do begin
+      ring_access(header, 32'h0, expect_data, mask, 32'h0000_0300 | RING_TIMED, 32'h0);
+      count++;
+    end while (own_status != 0 && count < tries);
+    if (own_status != 0) fail($sformatf("read of %h still answered with status %0d after %0d tries", header[11:0],
+                                        own_status, count));
+  endtask
+
   // COMMAND INTERPRETER
   initial begin
     int pc;
@@ -817,10 +995,10 @@
     clk_high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
     clk_low_ns = period_ns - clk_high_ns;
 
-    $readmemh({"tests/cases/", test_name, ".cmd.hex"}, cmd_mem);
-    $readmemh({"tests/cases/", test_name, ".act.hex"}, act_mem);
-    $readmemh({"tests/cases/", test_name, ".wgt.hex"}, wgt_mem);
-    $readmemh({"tests/cases/", test_name, ".res.hex"}, res_mem);
+    $readmemh({CASES, test_name, ".cmd.hex"}, cmd_mem);
+    $readmemh({CASES, test_name, ".act.hex"}, act_mem);
+    $readmemh({CASES, test_name, ".wgt.hex"}, wgt_mem);
+    $readmemh({CASES, test_name, ".res.hex"}, res_mem);
     $display("test %s, clk %0.3f ns, ring_clk 10 ns", test_name, period_ns);
     case_name = test_name;
 
@@ -975,6 +1153,19 @@
 
         OP_MARK: $display("step %0d at %0.1f ns", a, $realtime);
 
+        OP_BOUND: notice_bound(int'(a), int'(b), int'(c), int'(d));
+
+        OP_RACE: race(int'(a), int'(b), int'(c), int'(d), e[0]);
+
+        OP_RACE_DONE: begin
+          $display("%0d races, %0d with the clear in the edge of the rise", races, coincidences);
+          $display("fault_irq high from %0d to %0d edges after the accepting edge", bound_low, bound_high);
+          if (coincidences < int'(a))
+            fail($sformatf("%0d races met the clear in the edge of the rise, expected at least %0d", coincidences, a));
+        end
+
+        OP_FIRST_READ: first_read(a, b, c, int'(d));
+
         default: fail($sformatf("unknown command %h", op));
       endcase
     end
@@ -1025,13 +1216,13 @@
     errors_before = errors;
     case_named = 1'b1;
     cmd_mem[0] = '0;
-    $readmemh({"tests/cases/", name, ".cmd.hex"}, cmd_mem);
+    $readmemh({CASES, name, ".cmd.hex"}, cmd_mem);
     if (cmd_mem[0][167:160] !== OP_START) fail({"no command list for case ", name});
     if (cmd_mem[0][159:128] != 0) act_mem[cmd_mem[0][159:128] - 1] = '0;
     if (cmd_mem[0][95:64] != 0) res_mem[cmd_mem[0][95:64] - 1] = '0;
-    $readmemh({"tests/cases/", name, ".act.hex"}, act_mem);
-    $readmemh({"tests/cases/", name, ".wgt.hex"}, wgt_mem);
-    $readmemh({"tests/cases/", name, ".res.hex"}, res_mem);
+    $readmemh({CASES, name, ".act.hex"}, act_mem);
+    $readmemh({CASES, name, ".wgt.hex"}, wgt_mem);
+    $readmemh({CASES, name, ".res.hex"}, res_mem);
     $display("case %s at %0.1f ns", name, $realtime);
     if (cmd_mem[0][159:128] != 0 && act_mem[cmd_mem[0][159:128] - 1][31:0] !== cmd_mem[0][127:96])
       fail({"activation file does not match the command list of case ", name});
