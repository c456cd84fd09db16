--- a/rtl/fprs_regs.sv
+++ b/rtl/fprs_regs.sv
@@ -75,6 +75,7 @@
     logic        clear;
     logic [COUNTERS-1:0] counter_event;
     logic [COUNTERS-1:0] counter_write;
+    logic [COUNTERS-1:0] counter_full;
     logic [31:0] counter_value [COUNTERS];
     logic [31:0] counter_merged [COUNTERS];
     logic [31:0] status_value;
@@ -131,8 +132,12 @@
 
     // an event is registered as a pending count and added a cycle later, to keep the grant
     // and dispatch nets light. reads and writes see the count already added, as if counted at once.
+    // a counter stops at 0xFFFF_FFFF: no count is made pending once the counter and its pending
+    // count read all ones, so the sum never wraps and the read path keeps its adder alone.
     for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
         assign counter_value[k] = count_pending_q[k] ? counter_q[k] + 32'd1 : counter_q[k];
+        // counter_value is all ones: the counter is all ones with no count pending, or 0xFFFF_FFFE with one
+        assign counter_full[k] = &counter_q[k][31:1] && (counter_q[k][0] != count_pending_q[k]);
         assign counter_write[k] = perform_write && select_counter && counter_index == 3'(k) && |req_wstrb;
 
         for (genvar b = 0; b < 4; b++) begin : g_byte
@@ -148,7 +153,7 @@
                 count_pending_q[k] <= 1'b0;
             end else begin
                 counter_q[k] <= counter_value[k];
-                count_pending_q[k] <= count_enable_q && counter_event[k];
+                count_pending_q[k] <= count_enable_q && counter_event[k] && !counter_full[k];
             end
         end
     end
