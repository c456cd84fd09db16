--- a/rtl/fprs_regs.sv
+++ b/rtl/fprs_regs.sv
@@ -53,6 +53,7 @@
     logic        count_enable_q;
     logic [31:0] counter_q [COUNTERS];
     logic [COUNTERS-1:0] count_pending_q;
+    logic        count_stopped_q;
     logic [31:0] rsp_rdata_q;
     logic        rsp_error_q;
 
@@ -158,8 +159,16 @@
         end
     end
 
+    // count stopped flag, sticky until a clear
+    always_ff @(posedge clk) begin
+        if (core_reset || clear)
+            count_stopped_q <= 1'b0;
+        else if (|counter_full)
+            count_stopped_q <= 1'b1;
+    end
+
     // read data
-    assign status_value = {14'd0, mul_lat_pending, add_lat_pending, 6'd0, hold, dispatch_valid, 1'b0, occupancy};
+    assign status_value = {7'd0, count_stopped_q, 6'd0, mul_lat_pending, add_lat_pending, 6'd0, hold, dispatch_valid, 1'b0, occupancy};
 
     always_comb begin
         read_value = 32'd0;
