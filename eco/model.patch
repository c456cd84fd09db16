--- a/model/fprs_model.sv
+++ b/model/fprs_model.sv
@@ -298,6 +298,10 @@
     return merged;
   endfunction
 
+  function automatic logic [31:0] count_up(input logic [31:0] value);
+    return value == 32'hffff_ffff ? value : value + 32'd1;
+  endfunction
+
   // register read at the start of the perform cycle
   task automatic read_register(input logic [11:0] address, output logic [31:0] data, output logic [1:0] code);
     int allocated;
@@ -983,15 +987,15 @@
       next_dr_valid = dr_valid;
       next_write = next_dr_valid && !next_hold && !next_capture_valid && next_free > 0;
 
-      // counters
+      // counters, stopping at all ones
       if (count_enable) begin
-        counter[CYCLES]++;
-        if (event_accept) counter[ACCEPTED]++;
-        if (event_grant[ADD]) counter[ISSUED_ADD]++;
-        if (event_grant[MUL]) counter[ISSUED_MUL]++;
-        if (event_capture) counter[CAPTURES]++;
-        if (event_hold) counter[HOLD_CYCLES]++;
-        if (event_stall) counter[DISPATCH_STALLS]++;
+        counter[CYCLES] = count_up(counter[CYCLES]);
+        if (event_accept) counter[ACCEPTED] = count_up(counter[ACCEPTED]);
+        if (event_grant[ADD]) counter[ISSUED_ADD] = count_up(counter[ISSUED_ADD]);
+        if (event_grant[MUL]) counter[ISSUED_MUL] = count_up(counter[ISSUED_MUL]);
+        if (event_capture) counter[CAPTURES] = count_up(counter[CAPTURES]);
+        if (event_hold) counter[HOLD_CYCLES] = count_up(counter[HOLD_CYCLES]);
+        if (event_stall) counter[DISPATCH_STALLS] = count_up(counter[DISPATCH_STALLS]);
       end
 
       // register writes
