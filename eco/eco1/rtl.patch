diff -ru a/rtl/egs_csr.sv b/rtl/egs_csr.sv
--- a/rtl/egs_csr.sv	2026-12-21 13:23:23.295868796 +0000
+++ b/rtl/egs_csr.sv	2026-12-21 13:23:23.509721339 +0000
@@ -28,6 +28,7 @@
     input  logic [NUM_BANKS-1:0]      depth_overflow,
     input  logic [NUM_BANKS-1:0]      invalid_period,
     input  logic                      invalid_enq,
+    input  logic                      idle_fill,
 
     // Calendar
     output logic                      cal_acc_req,
@@ -68,6 +69,7 @@
     localparam logic [15:0] ADDR_DEPTH_OVERFLOWS  = 16'h0018;
     localparam logic [15:0] ADDR_INVALID_PERIODS  = 16'h001C;
     localparam logic [15:0] ADDR_INVALID_ENQUEUES = 16'h0020;
+    localparam logic [15:0] ADDR_IDLE_FILLS       = 16'h0024;
     localparam logic [15:0] ADDR_FLOW_ID          = 16'h0040;
     localparam logic [15:0] ADDR_FLOW_CMD         = 16'h0044;
     localparam logic [15:0] ADDR_FLOW_WDATA_LO    = 16'h0048;
@@ -169,6 +171,8 @@
     logic [15:0] invalid_periods;
     logic [15:0] invalid_enqueues;
     logic [16:0] depth_overflows_sum;
+    logic        idle_fill_seen;
+    logic [31:0] idle_fills;
 
     // Flags arrive from all over the die, so they are registered before counting.
     always_ff @(posedge clk) begin
@@ -178,12 +182,14 @@
             invalid_period_seen <= 1'b0;
             invalid_enq_seen <= 1'b0;
             overflow_events <= '0;
+            idle_fill_seen <= 1'b0;
         end else begin
             pos_break_seen <= pos_break;
             underflow_seen <= |depth_underflow;
             invalid_period_seen <= |invalid_period;
             invalid_enq_seen <= invalid_enq;
             overflow_events <= 5'($countones(depth_overflow));
+            idle_fill_seen <= idle_fill;
         end
     end
 
@@ -213,6 +219,15 @@
         end
     end
 
+    // Grants without a flow, wrapping at 2^32. At most one a cycle comes in.
+    always_ff @(posedge clk) begin
+        if (rst) begin
+            idle_fills <= '0;
+        end else if (idle_fill_seen) begin
+            idle_fills <= idle_fills + 1'b1;
+        end
+    end
+
     // BANK READ DATA
     logic [NUM_BANKS-1:0] bank_select;
     logic [63:0]          bank_rdata_selected;
@@ -288,6 +303,9 @@
                             ADDR_INVALID_ENQUEUES: begin
                                 core_rdata <= {16'b0, invalid_enqueues};
                             end
+                            ADDR_IDLE_FILLS: begin
+                                core_rdata <= idle_fills;
+                            end
                             ADDR_FLOW_ID: begin
                                 core_rdata <= {20'b0, flow_id};
                             end
diff -ru a/rtl/egs_grant_buf.sv b/rtl/egs_grant_buf.sv
--- a/rtl/egs_grant_buf.sv	2026-12-21 13:23:23.296057590 +0000
+++ b/rtl/egs_grant_buf.sv	2026-12-21 13:23:23.508309295 +0000
@@ -12,7 +12,10 @@
     input  logic        map_grant_ready,
     output logic [19:0] map_grant_data,
 
-    output logic        req_credit
+    output logic        req_credit,
+
+    // A grant without a flow (kind 2 or 3) taken by the mapper, one edge later
+    output logic        idle_fill
 );
 
     localparam int DEPTH = 8;
@@ -62,6 +65,17 @@
         end
     end
 
+    // IDLE FILL EVENT
+    // Kinds 2 and 3 are the grants that carry no flow: bit 19 is kind[1]. The
+    // event is registered here, at the port, and counted in the register file.
+    always_ff @(posedge clk) begin
+        if (rst) begin
+            idle_fill <= 1'b0;
+        end else begin
+            idle_fill <= pop && map_grant_data[19];
+        end
+    end
+
     // REQUEST CREDIT
     // Every request taken and not yet popped holds a place, so a grant always finds room.
     logic [3:0] outstanding;
diff -ru a/rtl/nerja_egs.sv b/rtl/nerja_egs.sv
--- a/rtl/nerja_egs.sv	2026-12-21 13:23:23.296567935 +0000
+++ b/rtl/nerja_egs.sv	2026-12-21 13:23:23.508851530 +0000
@@ -315,6 +315,8 @@
     );
 
     // GRANTS
+    logic idle_fill;
+
     egs_grant_buf u_grant_buf (
         .clk             (clk),
         .rst             (rst),
@@ -324,7 +326,8 @@
         .map_grant_valid (map_grant_valid),
         .map_grant_ready (map_grant_ready),
         .map_grant_data  (map_grant_data),
-        .req_credit      (req_credit)
+        .req_credit      (req_credit),
+        .idle_fill       (idle_fill)
     );
 
     // ENQUEUE
@@ -400,6 +403,7 @@
         .depth_overflow  (depth_overflow),
         .invalid_period  (invalid_period),
         .invalid_enq     (invalid_enq),
+        .idle_fill       (idle_fill),
         .cal_acc_req     (cal_acc_req),
         .cal_acc_write   (cal_acc_write),
         .cal_acc_copy    (cal_acc_copy),
