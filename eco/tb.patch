--- a/tb/fprs_tb.sv
+++ b/tb/fprs_tb.sv
@@ -916,6 +916,23 @@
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
@@ -1612,6 +1629,465 @@
     p_bready = 80;
     p_rready = 80;
     wait_axi_idle();
+    test_saturation();
+    test_saturation_enable();
+    test_saturation_stop();
+    test_saturation_resets();
+  endtask
+
+  // counters at their limit
+  localparam logic [31:0] FULL = 32'hffff_ffff;
+
+  // counts between back-to-back transfers, measured by test_saturation
+  int gap_read, gap_write;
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
+  // transfers back to back, which fixes the cycles between them
+  task automatic back_to_back();
+    p_axi_random = 0;
+    axi_delay_max = 0;
+    p_bready = 100;
+    p_rready = 100;
+    wait_axi_idle();
+  endtask
+
+  task automatic set_enable(input logic enable);
+    axi_write_expect(12'h008, {31'd0, enable}, 4'h1, OKAY);
+  endtask
+
+  task automatic expect_counter(input int index, input logic [31:0] expected, input string what);
+    logic [31:0] value;
+    read_counter(index, value);
+    check(value == expected, $sformatf("%s: counter %03h read %08h, expected %08h", what, counter_address(index), value, expected));
+  endtask
+
+  // the read goes on the port while the ready outputs are low, so it is handshaken in their first cycle
+  task automatic read_first_cycle(input int index);
+    int limit;
+    limit = 0;
+    while (s_axi_arready !== 1'b0) begin
+      @(negedge clk);
+      limit++;
+      if (limit > 20) fail("control port still ready in a reset");
+    end
+    axi_read(counter_address(index));
+    limit = 0;
+    while (s_axi_arready !== 1'b1) begin
+      @(negedge clk);
+      limit++;
+      if (limit > 200) fail("control port not ready after a reset");
+    end
+    check(s_axi_arvalid === 1'b1, $sformatf("read of %03h not on the port when arready rose", counter_address(index)));
+  endtask
+
+  // the core sequencer and the counter events seen at the ports in every cycle until the watched
+  // transfers are answered. grants and captures are not seen there, so their bits are left set
+  // and give an upper bound.
+  logic [1:0] watch_state [$];
+  logic [6:0] watch_events [$];
+  int watch_write_at, watch_read_at;
+
+  task automatic watch_responses(input logic with_write);
+    watch_state.delete();
+    watch_events.delete();
+    watch_write_at = -1;
+    watch_read_at = -1;
+    while ((with_write && watch_write_at < 0) || watch_read_at < 0) begin
+      @(negedge clk);
+      watch_state.push_back(model.obs_core_state);
+      watch_events.push_back({disp_valid && !disp_ready, pipe_hold, 3'b111, disp_valid && disp_ready, 1'b1});
+      if (with_write && watch_write_at < 0 && s_axi_bvalid) watch_write_at = watch_state.size() - 1;
+      if (watch_read_at < 0 && s_axi_rvalid) watch_read_at = watch_state.size() - 1;
+      if (watch_state.size() > 400) fail("responses around a reset did not arrive");
+    end
+  endtask
+
+  function automatic logic exact_event(input int index);
+    return index < 2 || index > 4;
+  endfunction
+
+  // what the watched read of a counter returns: a request is performed two cycles before its response
+  // is first presented, a write replaces the count of its own cycle, and every reset cycle clears the
+  // counter. without a watched write the counter holds the given value when the watch starts.
+  task automatic watched_count(input int index, input logic [31:0] written, output logic [31:0] low,
+                               output logic [31:0] high, output logic at_limit);
+    int read_cycle, from, count, most;
+    logic [31:0] value;
+    logic [32:0] sum;
+    read_cycle = watch_read_at - 2;
+    value = written;
+    from = watch_write_at < 0 ? 0 : watch_write_at - 1;
+    for (int i = from; i < read_cycle; i++)
+      if (watch_state[i] == CORE_RESET) begin
+        value = 32'd0;
+        from = i + 1;
+      end
+    count = 0;
+    most = 0;
+    for (int i = from; i < read_cycle; i++)
+      if (watch_state[i] != CORE_RESET) begin
+        if (watch_events[i][index]) count++;
+        most++;
+      end
+    sum = {1'b0, value} + 33'(count);
+    at_limit = exact_event(index) && sum > {1'b0, FULL};
+    low = exact_event(index) ? saturated_sum(value, count) : value;
+    high = saturated_sum(value, count);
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
+    int start, seen;
+    int events_before [7];
+    logic [31:0] strobe_data [3];
+    logic [3:0] strobes [3];
+
+    back_to_back();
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
+  endtask
+
+  // counting off and on at the limit, and the enable changed in a cycle that counts
+  task automatic test_saturation_enable();
+    logic [31:0] value, expected;
+
+    back_to_back();
+
+    // every counter held while counting is off, then counting on
+    for (int below = 0; below < 2; below++) begin
+      set_enable(1'b0);
+      for (int c = 0; c < 7; c++) axi_write_expect(counter_address(c), FULL - 32'(below), 4'hf, OKAY);
+      wait_axi_idle();
+      for (int c = 0; c < 7; c++) wait_events(c, 8);
+      for (int c = 0; c < 7; c++) expect_counter(c, FULL - 32'(below), "counting off");
+      set_enable(1'b1);
+      wait_axi_idle();
+      for (int c = 0; c < 7; c++) wait_events(c, 8);
+      for (int c = 0; c < 7; c++) expect_counter(c, FULL, "counting on again");
+    end
+
+    // enable cleared by a write performed in a cycle that CYCLES counts, at or near the limit
+    for (int distance = 0; distance <= gap_write + 3; distance++) begin
+      axi_write_expect(counter_address(0), FULL - 32'(distance), 4'hf, OKAY);
+      set_enable(1'b0);
+      read_counter(0, value);
+      expected = saturated_sum(FULL - 32'(distance), gap_write + 1);
+      check(value == expected, $sformatf("CYCLES written %08h then counting off, read %08h, expected %08h",
+                                         FULL - 32'(distance), value, expected));
+      wait_cycles(20);
+      expect_counter(0, expected, "CYCLES with counting off");
+      set_enable(1'b1);
+      wait_axi_idle();
+    end
+
+    // enable set by a write: its own cycle is not counted, the next ones are
+    for (int distance = 0; distance <= gap_read + 2; distance++) begin
+      set_enable(1'b0);
+      wait_axi_idle();
+      axi_write_expect(counter_address(0), FULL - 32'(distance), 4'hf, OKAY);
+      set_enable(1'b1);
+      read_counter(0, value);
+      expected = saturated_sum(FULL - 32'(distance), gap_read);
+      check(value == expected, $sformatf("CYCLES written %08h with counting off then on, read %08h, expected %08h",
+                                         FULL - 32'(distance), value, expected));
+    end
+
+    // every counter at the limit while the enable toggles under traffic
+    for (int c = 0; c < 7; c++) axi_write_expect(counter_address(c), FULL, 4'hf, OKAY);
+    for (int k = 0; k < 24; k++) set_enable(k[0]);
+    wait_axi_idle();
+    for (int c = 0; c < 7; c++) wait_events(c, 4);
+    for (int c = 0; c < 7; c++) expect_counter(c, FULL, "enable toggled at the limit");
+
+    p_bready = 80;
+    p_rready = 80;
+    axi_delay_max = 3;
+  endtask
+
+  // CYCLES and DISPATCH_STALLS across a core reset
+  // a read issued before the stop is performed in the first stop cycle at the latest, and the quiet
+  // state starts from the reset value, so the counts made there are seen only below the limit.
+  task automatic test_saturation_stop();
+    logic [31:0] value, expected, written;
+    int index, read_cycle;
+    int distances [4];
+    int stop_reads, quiet_reads, limit_reads;
+    logic at_limit;
+
+    back_to_back();
+    hold_valid_high = 1'b1;
+    distances = '{0, 1, gap_read, gap_read + 1};
+    for (int pass = 0; pass < 2; pass++) begin
+      index = pass == 0 ? 0 : 6;
+      stop_reads = 0;
+      quiet_reads = 0;
+      limit_reads = 0;
+      for (int d = 0; d < 4; d++)
+        for (int offset = 0; offset < 16; offset++) begin
+          wait_axi_idle();
+          wait_core_run();
+
+          // consumers of a slow load fill the station, so that the port stalls in every cycle
+          if (index == 6) begin
+            script.push_back("L");
+            for (int k = 0; k < model.ENTRIES + 2; k++) script.push_back("C");
+            while (script.size() > 0) @(negedge clk);
+            wait_cycles(2);
+          end
+
+          while (axi_clk_en != 1'b0) @(negedge clk);
+          written = FULL - 32'(distances[d]);
+          axi_write_expect(counter_address(index), written, 4'hf, OKAY);
+          axi_read(counter_address(index));
+          fork
+            begin
+              wait_cycles(offset);
+              core_reset(2);
+            end
+            watch_responses(1'b1);
+          join
+          wait_core_run();
+          wait_axi_idle();
+          value = last_read_data;
+          watched_count(index, written, expected, expected, at_limit);
+          check(value == expected, $sformatf("counter %03h written %08h, read across a core reset at offset %0d: %08h, expected %08h",
+                                             counter_address(index), written, offset, value, expected));
+          read_cycle = watch_read_at - 2;
+          if (watch_state[read_cycle] == CORE_STOP && at_limit) stop_reads++;
+          if (at_limit) limit_reads++;
+          for (int i = 0; i < read_cycle; i++)
+            if (watch_state[i] == CORE_QUIET && watch_events[i][index]) begin
+              quiet_reads++;
+              break;
+            end
+        end
+      require(limit_reads > 0, $sformatf("counter %03h held at the limit by its events before a core reset", counter_address(index)));
+      require(stop_reads > 0, $sformatf("counter %03h held at the limit by its events and read in the stop state", counter_address(index)));
+      require(quiet_reads > 0, $sformatf("counter %03h counted in the quiet state", counter_address(index)));
+      $display("saturation: counter %03h across core resets, %0d reads held at the limit, %0d of them in the stop state, %0d after counts in quiet",
+               counter_address(index), limit_reads, stop_reads, quiet_reads);
+    end
+    hold_valid_high = 1'b0;
+
+    p_bready = 80;
+    p_rready = 80;
+    axi_delay_max = 3;
+  endtask
+
+  // a core reset clears the counters and the configuration, and an AXI reset leaves them,
+  // each with every counter at the limit and a counter read in the first cycle after it
+  task automatic test_saturation_resets();
+    logic [31:0] value, low, high;
+    logic at_limit;
+
+    back_to_back();
+    for (int c = 0; c < 7; c++) begin
+      set_latency(ADD, 3);
+      set_latency(MUL, 7);
+      for (int k = 0; k < 7; k++) axi_write_expect(counter_address(k), FULL, 4'hf, OKAY);
+      set_enable(1'b0);
+      wait_axi_idle();
+      fork
+        core_reset(2);
+        watch_responses(1'b0);
+        read_first_cycle(c);
+      join
+      wait_axi_idle();
+      value = last_read_data;
+      watched_count(c, FULL, low, high, at_limit);
+      check(value >= low && value <= high, $sformatf("counter %03h read first after a core reset at the limit: %08h, expected %08h to %08h",
+                                                     counter_address(c), value, low, high));
+      axi_read_expect(12'h008, 32'h1, FULL, OKAY);
+      axi_read_expect(12'h010, 32'h0404, FULL, OKAY);
+      axi_read_expect(12'h014, 32'h0505, FULL, OKAY);
+      wait_axi_idle();
+    end
+
+    for (int c = 0; c < 7; c++) begin
+      set_latency(ADD, 3);
+      for (int k = 0; k < 7; k++) axi_write_expect(counter_address(k), FULL, 4'hf, OKAY);
+      set_enable(1'b1);
+      wait_axi_idle();
+      axi_reset(8);
+      read_first_cycle(c);
+      wait_axi_idle();
+      check(last_read_data == FULL, $sformatf("counter %03h read first after an AXI reset at the limit: %08h, expected %08h",
+                                              counter_address(c), last_read_data, FULL));
+      for (int k = 0; k < 7; k++) expect_counter(k, FULL, "after an AXI reset at the limit");
+      axi_read_expect(12'h008, 32'h1, FULL, OKAY);
+      axi_read_expect(12'h010, 32'h0300, 32'h0000_0f00, OKAY);
+      wait_axi_idle();
+    end
+
+    p_bready = 80;
+    p_rready = 80;
+    axi_delay_max = 3;
   endtask
 
   task automatic test_directed();
@@ -2032,6 +2508,7 @@
       cov_hold_load_stage[k] = 0;
       both_request_line[k] = 1'b0;
     end
+    for (int c = 0; c < 7; c++) events_seen[c] = 0;
     cov_first_dispatch = 0;
     cov_first_axi = 0;
     cov_quiet_results = 0;
@@ -2089,7 +2566,7 @@
     s_axi_rready = 1'b0;
     scan_en = 1'b0;
     scan_in = 16'd0;
-    max_cycles = 12000;
+    max_cycles = test_name == "axi" ? 36000 : 12000;
     if (test_name == "start") start_minimum();
     else start();
     $asserton;
