--- a/tb/fprs_tb.sv
+++ b/tb/fprs_tb.sv
@@ -854,6 +854,23 @@
   int last_core_state, last_axi_state;
   logic core_was_reset, axi_was_reset;
 
+  // counter events seen by the bench, in counter order
+  // a grant is counted when its pipe takes the micro-op, four unheld cycles after the count
+  // in the block, so these counts lag the counters by a few events
+  int events_seen [7];
+
+  always @(posedge clk) begin : event_count
+    if (!finished && compare_core && model.obs_core_state == CORE_RUN) begin
+      events_seen[0]++;
+      if (disp_valid && disp_ready) events_seen[1]++;
+      if (add_iss_valid && !pipe_hold) events_seen[2]++;
+      if (mul_iss_valid && !pipe_hold) events_seen[3]++;
+      if (model.obs_capture) events_seen[4]++;
+      if (pipe_hold) events_seen[5]++;
+      if (disp_valid && !disp_ready) events_seen[6]++;
+    end
+  end
+
   // the cycle process: sample the outputs of the ending cycle, move the emulated units, drive the next inputs
   always @(posedge clk) begin : bench_cycle
     logic hold, taken, announce, offer;
@@ -1548,6 +1565,194 @@
     p_bready = 80;
     p_rready = 80;
     wait_axi_idle();
+    test_saturation();
+  endtask
+
+  // counters at their limit
+  localparam logic [31:0] FULL = 32'hffff_ffff;
+
+  function automatic logic [11:0] counter_address(input int index);
+    return 12'h020 + 12'(4 * index);
+  endfunction
+
+  function automatic logic [31:0] saturated_sum(input logic [31:0] value, input int count);
+    logic [32:0] sum;
+    sum = {1'b0, value} + 33'(count);
+    return sum[32] ? FULL : sum[31:0];
+  endfunction
+
+  function automatic logic [31:0] merged(input logic [31:0] old_value, input logic [31:0] new_value, input logic [3:0] strobe);
+    logic [31:0] value;
+    for (int b = 0; b < 4; b++)
+      value[8*b +: 8] = strobe[b] ? new_value[8*b +: 8] : old_value[8*b +: 8];
+    return value;
+  endfunction
+
+  task automatic read_counter(input int index, output logic [31:0] value);
+    axi_read(counter_address(index));
+    wait_axi_idle();
+    value = last_read_data;
+  endtask
+
+  task automatic write_then_read(input int index, input logic [31:0] data, input logic [3:0] strobe, output logic [31:0] value);
+    axi_write_expect(counter_address(index), data, strobe, OKAY);
+    axi_read(counter_address(index));
+    wait_axi_idle();
+    value = last_read_data;
+  endtask
+
+  task automatic write_twice_then_read(input int index, input logic [31:0] first, input logic [31:0] second,
+                                       input logic [3:0] strobe, output logic [31:0] value);
+    axi_write_expect(counter_address(index), first, 4'hf, OKAY);
+    axi_write_expect(counter_address(index), second, strobe, OKAY);
+    axi_read(counter_address(index));
+    wait_axi_idle();
+    value = last_read_data;
+  endtask
+
+  task automatic wait_events(input int index, input int count);
+    int start, limit;
+    start = events_seen[index];
+    limit = 0;
+    while (events_seen[index] - start < count) begin
+      @(negedge clk);
+      limit++;
+      if (limit > 4000) fail($sformatf("too few events for counter %03h", counter_address(index)));
+    end
+  endtask
+
+  task automatic test_saturation();
+    logic [31:0] value, expected;
+    int gap_read, gap_write, start, seen;
+    int events_before [7];
+    logic [31:0] strobe_data [3];
+    logic [3:0] strobes [3];
+
+    // transfers back to back, which fixes the cycles between them
+    p_axi_random = 0;
+    axi_delay_max = 0;
+    p_bready = 100;
+    p_rready = 100;
+    wait_axi_idle();
+    axi_write_expect(12'h008, 32'h1, 4'h1, OKAY);
+    wait_axi_idle();
+
+    // cycles counted between a write and the next transfer, far from the limit
+    write_then_read(0, 32'h1000_0000, 4'hf, value);
+    gap_read = int'(value - 32'h1000_0000);
+    write_then_read(0, 32'h2000_0000, 4'hf, value);
+    check(int'(value - 32'h2000_0000) == gap_read, "cycles between a write and a read are fixed");
+    write_twice_then_read(0, 32'h1000_0000, 32'h2000_0000, 4'he, value);
+    gap_write = int'(value - 32'h2000_0000) - gap_read;
+    check(gap_read >= 2 && gap_read < 40 && gap_write >= 2 && gap_write < 40,
+          $sformatf("cycles between transfers: %0d after a write, %0d between writes", gap_read, gap_write));
+    $display("saturation: %0d counts between a write and a read, %0d between two writes", gap_read, gap_write);
+
+    // CYCLES read as it reaches the limit, with and without a count pending there
+    for (int distance = 0; distance <= gap_read + 2; distance++) begin
+      write_then_read(0, FULL - 32'(distance), 4'hf, value);
+      expected = saturated_sum(FULL - 32'(distance), gap_read);
+      check(value == expected, $sformatf("CYCLES written %08h read %08h, expected %08h", FULL - 32'(distance), value, expected));
+    end
+
+    // partial writes merged with CYCLES as it reaches the limit
+    strobes = '{4'h1, 4'he, 4'h6};
+    strobe_data = '{32'h0000_0000, 32'hffff_ff00, 32'h0012_3400};
+    for (int k = 0; k < 3; k++)
+      for (int distance = 0; distance <= gap_write + 2; distance++) begin
+        write_twice_then_read(0, FULL - 32'(distance), strobe_data[k], strobes[k], value);
+        expected = merged(saturated_sum(FULL - 32'(distance), gap_write), strobe_data[k], strobes[k]);
+        expected = saturated_sum(expected, gap_read);
+        check(value == expected, $sformatf("CYCLES written %08h then %08h under %h, read %08h, expected %08h",
+                                           FULL - 32'(distance), strobe_data[k], strobes[k], value, expected));
+      end
+
+    // every counter driven past the limit by its own event
+    arch_count = 16;
+    p_chain = 20;
+    p_load = 25;
+    for (int c = 0; c < 7; c++) axi_write_expect(counter_address(c), 32'hffff_fffc, 4'hf, OKAY);
+    wait_axi_idle();
+    for (int c = 0; c < 7; c++) wait_events(c, 12);
+    for (int c = 0; c < 7; c++) axi_read_expect(counter_address(c), FULL, FULL, OKAY);
+    wait_axi_idle();
+
+    // held at the limit
+    for (int round = 0; round < 14; round++) begin
+      wait_cycles(40);
+      axi_read_expect(counter_address(0), FULL, FULL, OKAY);
+      axi_read_expect(counter_address(1 + round % 6), FULL, FULL, OKAY);
+      wait_axi_idle();
+    end
+
+    // writes at the limit
+    write_then_read(0, FULL, 4'hf, value);
+    check(value == FULL, "CYCLES written all ones at the limit");
+    write_then_read(0, 32'h0, 4'h0, value);
+    check(value == FULL, "CYCLES written without strobes at the limit");
+    write_then_read(0, 32'h0000_0000, 4'h2, value);
+    check(value == saturated_sum(32'hffff_00ff, gap_read), $sformatf("CYCLES written under strobe 2 at the limit, read %08h", value));
+    write_then_read(0, FULL, 4'hf, value);
+    write_then_read(0, 32'h0000_1000, 4'hf, value);
+    check(value == 32'h0000_1000 + 32'(gap_read), $sformatf("CYCLES written below the limit, read %08h", value));
+
+    // event counters written below the limit count again
+    for (int c = 1; c < 7; c++) begin
+      axi_read_expect(counter_address(c), FULL, FULL, OKAY);
+      wait_axi_idle();
+      start = events_seen[c];
+      axi_write_expect(counter_address(c), 32'h0, 4'hf, OKAY);
+      wait_axi_idle();
+      wait_events(c, 6);
+      read_counter(c, value);
+      seen = events_seen[c] - start;
+      check(value >= 32'd2 && value <= 32'(seen + 8), $sformatf("counter %03h counts again after a write: %08h, %0d events", counter_address(c), value, seen));
+    end
+
+    // clear at the limit
+    for (int c = 0; c < 7; c++) axi_write_expect(counter_address(c), FULL, 4'hf, OKAY);
+    wait_axi_idle();
+    for (int c = 0; c < 7; c++) wait_events(c, 2);
+    for (int c = 0; c < 7; c++) axi_read_expect(counter_address(c), FULL, FULL, OKAY);
+    wait_axi_idle();
+    for (int c = 0; c < 7; c++) events_before[c] = events_seen[c];
+    axi_write_expect(12'h008, 32'h3, 4'h1, OKAY);
+    axi_read(counter_address(0));
+    wait_axi_idle();
+    check(last_read_data == 32'(gap_read), $sformatf("CYCLES read %08h after a clear at the limit", last_read_data));
+    for (int c = 1; c < 7; c++) begin
+      read_counter(c, value);
+      seen = events_seen[c] - events_before[c];
+      check(value <= 32'(seen + 8), $sformatf("counter %03h read %08h after a clear at the limit, %0d events", counter_address(c), value, seen));
+    end
+    for (int c = 1; c < 7; c++) wait_events(c, 6);
+    for (int c = 0; c < 7; c++) begin
+      read_counter(c, value);
+      check(value >= 32'd2 && value < 32'h0001_0000, $sformatf("counter %03h counts again after a clear: %08h", counter_address(c), value));
+    end
+
+    // each counter taken across a value with one bit of 31:1 clear
+    // a limit compare that ignores that bit stops the counter there. four events at the ports
+    // leave at least two in the counter, as a grant shows at its port four cycles late.
+    p_fanout = 30;
+    for (int bit_index = 1; bit_index < 32; bit_index++) begin
+      logic [31:0] short_value;
+      short_value = ~(32'd1 << bit_index);
+      for (int c = 0; c < 7; c++) events_before[c] = events_seen[c];
+      for (int c = 0; c < 7; c++) axi_write_expect(counter_address(c), short_value - 32'd1, 4'hf, OKAY);
+      wait_axi_idle();
+      for (int c = 0; c < 7; c++) wait_events(c, 4);
+      for (int c = 0; c < 7; c++) begin
+        read_counter(c, value);
+        seen = events_seen[c] - events_before[c];
+        check(value > short_value && value <= saturated_sum(short_value, seen + 8),
+              $sformatf("counter %03h written %08h read %08h, %0d events", counter_address(c), short_value - 32'd1, value, seen));
+      end
+    end
+
+    p_bready = 80;
+    p_rready = 80;
+    axi_delay_max = 3;
   endtask
 
   task automatic test_directed();
@@ -1753,6 +1958,7 @@
       cov_hold_load_stage[k] = 0;
       both_request_line[k] = 1'b0;
     end
+    for (int c = 0; c < 7; c++) events_seen[c] = 0;
     cov_first_dispatch = 0;
     cov_first_axi = 0;
     cov_quiet_results = 0;
@@ -1810,7 +2016,7 @@
     s_axi_rready = 1'b0;
     scan_en = 1'b0;
     scan_in = 16'd0;
-    max_cycles = 12000;
+    max_cycles = test_name == "axi" ? 24000 : 12000;
     if (test_name == "start") start_minimum();
     else start();
     $asserton;
