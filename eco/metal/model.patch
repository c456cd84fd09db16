--- a/model/fprs_model.sv
+++ b/model/fprs_model.sv
@@ -217,6 +217,7 @@
   logic [4:0] since_grant [2];
   logic count_enable;
   logic [31:0] counter [7];
+  logic count_stopped;
   logic [31:0] response_data;
   logic [1:0] response_code;
 
@@ -315,7 +316,7 @@
       10'h002: data = {31'd0, count_enable};
       10'h004: data = latency_register(ADD);
       10'h005: data = latency_register(MUL);
-      10'h006: data = {14'd0, latency_pending[MUL], latency_pending[ADD], 6'd0, hold_q, dr_valid, 1'b0, 7'(allocated)};
+      10'h006: data = {7'd0, count_stopped, 6'd0, latency_pending[MUL], latency_pending[ADD], 6'd0, hold_q, dr_valid, 1'b0, 7'(allocated)};
       10'h008: data = counter[CYCLES];
       10'h009: data = counter[ACCEPTED];
       10'h00a: data = counter[ISSUED_ADD];
@@ -369,6 +370,7 @@
     capture_valid = 1'b0;
     count_enable = 1'b1;
     for (int c = 0; c < 7; c++) counter[c] = 32'd0;
+    count_stopped = 1'b0;
     response_data = 32'd0;
     response_code = OKAY;
   endtask
@@ -423,6 +425,7 @@
     logic clear_counters;
     int write_counter;
     logic [31:0] write_counter_value;
+    logic counter_full;
     logic released;
     int released_entry;
     logic next_dr_valid, next_write;
@@ -458,6 +461,8 @@
     clear_counters = 1'b0;
     write_counter = -1;
     write_counter_value = 32'd0;
+    counter_full = 1'b0;
+    for (int c = 0; c < 7; c++) if (counter[c] == 32'hffff_ffff) counter_full = 1'b1;
     if (perform && !in_flight_write)
       read_register(in_flight_address, read_data, read_code);
     if (perform_write) begin
@@ -1021,6 +1026,10 @@
         response_data = perform_write ? 32'd0 : read_data;
         response_code = perform_write ? write_code : read_code;
       end
+
+      // stopped flag, from the counts read in this cycle
+      if (clear_counters) count_stopped = 1'b0;
+      else if (counter_full) count_stopped = 1'b1;
     end
 
     // core sequencer
