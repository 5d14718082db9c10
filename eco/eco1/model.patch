diff -ruN a/model/egs_model_pkg.sv b/model/egs_model_pkg.sv
--- a/model/egs_model_pkg.sv	2026-12-21 21:01:49.449075860 +0000
+++ b/model/egs_model_pkg.sv	2026-12-21 21:01:49.450824695 +0000
@@ -27,6 +27,7 @@
   localparam bit [15:0] ADDR_DEPTH_OVERFLOWS = 16'h0018;
   localparam bit [15:0] ADDR_INVALID_PERIODS = 16'h001C;
   localparam bit [15:0] ADDR_INVALID_ENQUEUES = 16'h0020;
+  localparam bit [15:0] ADDR_IDLE_FILLS = 16'h0024;
   localparam bit [15:0] ADDR_FLOW_ID = 16'h0040;
   localparam bit [15:0] ADDR_FLOW_CMD = 16'h0044;
   localparam bit [15:0] ADDR_FLOW_WDATA_LO = 16'h0048;
@@ -150,6 +151,7 @@
     bit [15:0] depth_overflows;
     bit [15:0] invalid_periods;
     bit [15:0] invalid_enqueues;
+    bit [31:0] idle_fills;
 
     // FLOW ACCESS REGISTERS
     bit [11:0] flow_id;
@@ -209,12 +211,20 @@
       depth_overflows = 16'd0;
       invalid_periods = 16'd0;
       invalid_enqueues = 16'd0;
+      idle_fills = 32'd0;
     endfunction
 
     static function bit [15:0] saturate_increment(bit [15:0] count);
       return (count == 16'hFFFF) ? count : count + 16'd1;
     endfunction
 
+    // IDLE_FILLS counts the grants that carry no flow, kinds 2 and 3, as the mapper takes them. It wraps at
+    // 2^32. place() is called for each grant when it is transferred, so the count here includes every grant
+    // transferred so far; a read sees those transferred at least three clk edges before it.
+    function void count_grant(bit [1:0] kind);
+      if (kind[1]) idle_fills = idle_fills + 32'd1;
+    endfunction
+
     // CORE RESET
     // Tables, queues and placements in flight are dropped. SRAM contents stay, but the bench reloads them.
     function void core_reset();
@@ -506,7 +516,10 @@
 
       expected.kind = KIND_IDLE_DISABLED;
       expected.flow = 12'd0;
-      if (!enable) return seen == expected;
+      if (!enable) begin
+        count_grant(expected.kind);
+        return seen == expected;
+      end
 
       // Calendar, with a pending swap applied at slot 0
       if (slot == 8'd0 && swap_pending) begin
@@ -516,7 +529,10 @@
       end
       entry = calendar[active_copy][slot];
       group = int'(entry[6:0]);
-      if (!entry[31] || !group_word[group][16]) return seen == expected;
+      if (!entry[31] || !group_word[group][16]) begin
+        count_grant(expected.kind);
+        return seen == expected;
+      end
 
       // Group state
       state = group_word[group];
@@ -562,6 +578,7 @@
       end
       if (matched && excluded != 16'd0) withheld_wins++;
       if (!matched) grant = expected;
+      count_grant(grant.kind);
 
       if (grant.kind <= KIND_EXCESS) begin
         verdict_t verdict;
@@ -607,7 +624,8 @@
       end
       // Read-only registers
       if (word_address inside {ADDR_STATUS, ADDR_POS_BREAKS, ADDR_DEPTH_UNDERFLOWS, ADDR_DEPTH_OVERFLOWS,
-                               ADDR_INVALID_PERIODS, ADDR_INVALID_ENQUEUES, ADDR_FLOW_RDATA_LO, ADDR_FLOW_RDATA_HI})
+                               ADDR_INVALID_PERIODS, ADDR_INVALID_ENQUEUES, ADDR_IDLE_FILLS, ADDR_FLOW_RDATA_LO,
+                               ADDR_FLOW_RDATA_HI})
         return 1'b0;
       if (word_address == ADDR_FLOW_WDATA_LO) begin
         flow_wdata[31:0] = data;
@@ -701,6 +719,7 @@
           data = {16'd0, invalid_enqueues};
           mask = 32'hFFFF;
         end
+        ADDR_IDLE_FILLS: data = idle_fills;
         ADDR_FLOW_ID: begin
           data = {20'd0, flow_id};
           mask = 32'hFFF;
