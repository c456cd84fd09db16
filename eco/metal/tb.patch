--- a/tb/fprs_tb.sv
+++ b/tb/fprs_tb.sv
@@ -1633,6 +1633,7 @@
     test_saturation_enable();
     test_saturation_stop();
     test_saturation_resets();
+    test_stopped();
   endtask
 
   // counters at their limit
@@ -1701,6 +1702,10 @@
 
   // the read goes on the port while the ready outputs are low, so it is handshaken in their first cycle
   task automatic read_first_cycle(input int index);
+    read_first_cycle_at(counter_address(index));
+  endtask
+
+  task automatic read_first_cycle_at(input logic [11:0] address);
     int limit;
     limit = 0;
     while (s_axi_arready !== 1'b0) begin
@@ -1708,14 +1713,14 @@
       limit++;
       if (limit > 20) fail("control port still ready in a reset");
     end
-    axi_read(counter_address(index));
+    axi_read(address);
     limit = 0;
     while (s_axi_arready !== 1'b1) begin
       @(negedge clk);
       limit++;
       if (limit > 200) fail("control port not ready after a reset");
     end
-    check(s_axi_arvalid === 1'b1, $sformatf("read of %03h not on the port when arready rose", counter_address(index)));
+    check(s_axi_arvalid === 1'b1, $sformatf("read of %03h not on the port when arready rose", address));
   endtask
 
   // the core sequencer and the counter events seen at the ports in every cycle until the watched
@@ -2090,6 +2095,289 @@
     axi_delay_max = 3;
   endtask
 
+  // STATUS bit 24, set once a counter reads the limit
+  localparam logic [11:0] STATUS = 12'h018;
+
+  // read responses in order, each with the number of writes answered before it
+  logic [31:0] poll_data [$];
+  int poll_writes [$];
+
+  task automatic collect_reads(input int count);
+    int target, answered, limit;
+    poll_data.delete();
+    poll_writes.delete();
+    target = reads_done + count;
+    limit = 0;
+    while (reads_done < target) begin
+      answered = reads_done;
+      @(negedge clk);
+      if (reads_done != answered) begin
+        poll_data.push_back(last_read_data);
+        poll_writes.push_back(writes_done);
+      end
+      limit++;
+      if (limit > 2000) fail("reads were not answered");
+    end
+  endtask
+
+  task automatic clear_counts();
+    axi_write_expect(12'h008, 32'h3, 4'h1, OKAY);
+    wait_axi_idle();
+  endtask
+
+  task automatic expect_stopped(input logic expected, input string what);
+    axi_read(STATUS);
+    collect_reads(1);
+    check(poll_data[0][24] == expected, $sformatf("%s: STATUS read %08h, expected bit 24 %0d", what, poll_data[0], expected));
+  endtask
+
+  // a counter left below the limit with the flag set
+  task automatic set_stopped(input int index);
+    axi_write_expect(counter_address(index), FULL, 4'hf, OKAY);
+    axi_write_expect(counter_address(index), 32'h0000_0040, 4'hf, OKAY);
+    wait_axi_idle();
+  endtask
+
+  task automatic test_stopped();
+    int gap_poll, after_set, rounds, read_cycle, before_clear;
+    int offsets_seen [int];
+    logic expected, zero_seen, set_seen;
+
+    back_to_back();
+    arch_count = 16;
+    p_chain = 20;
+    p_load = 25;
+    clear_counts();
+    expect_stopped(1'b0, "after a clear");
+
+    // reads back to back are evenly spaced after a write
+    axi_write_expect(counter_address(0), 32'h1000_0000, 4'hf, OKAY);
+    for (int k = 0; k < 4; k++) axi_read(counter_address(0));
+    collect_reads(4);
+    gap_poll = int'(poll_data[1] - poll_data[0]);
+    for (int k = 0; k < 4; k++)
+      check(poll_data[k] == 32'h1000_0000 + 32'(gap_read + k * gap_poll),
+            $sformatf("CYCLES read %0d after a write: %08h, %0d counts after the write and %0d between reads", k, poll_data[k], gap_read, gap_poll));
+    $display("stopped: %0d counts between reads back to back", gap_poll);
+
+    // CYCLES counted up to the limit, STATUS polled around the set. after_set is the read's
+    // cycle less the first cycle in which CYCLES reads all ones, where the flag is still clear.
+    for (int distance = 0; distance <= gap_read + 3 * gap_poll; distance++) begin
+      clear_counts();
+      axi_write_expect(counter_address(0), FULL - 32'(distance), 4'hf, OKAY);
+      for (int k = 0; k < 4; k++) axi_read(STATUS);
+      collect_reads(4);
+      for (int k = 0; k < 4; k++) begin
+        after_set = gap_read + k * gap_poll - distance;
+        expected = after_set >= 1;
+        offsets_seen[after_set] = 1;
+        check(poll_data[k][24] == expected, $sformatf("CYCLES written %08h, STATUS read %0d cycles after the set: %08h",
+                                                      FULL - 32'(distance), after_set, poll_data[k]));
+      end
+    end
+    for (int k = -gap_poll; k <= gap_poll; k++)
+      require(offsets_seen.exists(k), $sformatf("STATUS read %0d cycles after the set", k));
+
+    // every counter counted up to the limit by its own events, read in turn with STATUS
+    for (int c = 0; c < 7; c++) begin
+      clear_counts();
+      axi_write_expect(counter_address(c), FULL - 32'(2 * gap_read + 2 * gap_poll), 4'hf, OKAY);
+      wait_axi_idle();
+      zero_seen = 1'b0;
+      set_seen = 1'b0;
+      rounds = 0;
+      while (!set_seen) begin
+        axi_read(counter_address(c));
+        axi_read(STATUS);
+        axi_read(counter_address(c));
+        collect_reads(3);
+        if (poll_data[0] == FULL)
+          check(poll_data[1][24], $sformatf("counter %03h read all ones, then STATUS %08h", counter_address(c), poll_data[1]));
+        if (poll_data[1][24])
+          check(poll_data[2] == FULL, $sformatf("STATUS bit 24 set, then counter %03h read %08h", counter_address(c), poll_data[2]));
+        zero_seen |= !poll_data[1][24];
+        set_seen = poll_data[1][24];
+        rounds++;
+        if (rounds > 400) fail($sformatf("counter %03h did not reach the limit", counter_address(c)));
+      end
+      require(zero_seen, $sformatf("STATUS bit 24 clear with counter %03h near the limit", counter_address(c)));
+      $display("stopped: counter %03h reached the limit in %0d rounds", counter_address(c), rounds);
+    end
+
+    // every counter written all ones, with counting on and off, then written below the limit
+    for (int c = 0; c < 7; c++) begin
+      clear_counts();
+      set_enable(c[0]);
+      axi_write_expect(counter_address(c), FULL, 4'hf, OKAY);
+      wait_axi_idle();
+      expect_stopped(1'b1, $sformatf("counter %03h written all ones", counter_address(c)));
+      axi_write_expect(counter_address(c), 32'h0000_0100, 4'hf, OKAY);
+      axi_read(counter_address(c));
+      collect_reads(1);
+      check(poll_data[0] < 32'h0000_1000, $sformatf("counter %03h written below the limit read %08h", counter_address(c), poll_data[0]));
+      expect_stopped(1'b1, $sformatf("counter %03h written below the limit", counter_address(c)));
+      set_enable(1'b1);
+      wait_axi_idle();
+    end
+
+    // bytes merged into all ones, and into a value one byte short, with counting off
+    for (int c = 0; c < 7; c++) begin
+      clear_counts();
+      set_enable(1'b0);
+      axi_write_expect(counter_address(c), 32'h00ff_ffff, 4'hf, OKAY);
+      axi_write_expect(counter_address(c), 32'hfe00_0000, 4'h8, OKAY);
+      wait_axi_idle();
+      expect_stopped(1'b0, $sformatf("counter %03h merged to fffffffe", counter_address(c)));
+      axi_write_expect(counter_address(c), 32'hff00_0000, 4'h8, OKAY);
+      wait_axi_idle();
+      expect_stopped(1'b1, $sformatf("counter %03h merged to all ones", counter_address(c)));
+      set_enable(1'b1);
+      wait_axi_idle();
+    end
+
+    // every counter one bit short of the limit, a different bit in each, with counting off
+    for (int bit_index = 0; bit_index < 32; bit_index++) begin
+      clear_counts();
+      set_enable(1'b0);
+      for (int c = 0; c < 7; c++) axi_write_expect(counter_address(c), ~(32'd1 << ((bit_index + 5 * c) % 32)), 4'hf, OKAY);
+      wait_axi_idle();
+      expect_stopped(1'b0, $sformatf("counters one bit short of the limit, CYCLES at bit %0d", bit_index));
+    end
+    set_enable(1'b1);
+    wait_axi_idle();
+
+    // a clear performed before, in and after the first cycle in which CYCLES reads all ones
+    for (int distance = 0; distance <= gap_write + 3; distance++) begin
+      clear_counts();
+      axi_write_expect(counter_address(0), FULL - 32'(distance), 4'hf, OKAY);
+      axi_write_expect(12'h008, 32'h3, 4'h1, OKAY);
+      axi_read(STATUS);
+      axi_read(counter_address(0));
+      collect_reads(2);
+      check(!poll_data[0][24], $sformatf("CYCLES written %08h, cleared %0d counts later, STATUS read %08h",
+                                         FULL - 32'(distance), gap_write, poll_data[0]));
+      check(poll_data[1] == 32'(gap_read + gap_poll), $sformatf("CYCLES read %08h after a clear", poll_data[1]));
+    end
+
+    // STATUS polled around a clear, with the counter below the limit and at it
+    for (int at_limit = 0; at_limit < 2; at_limit++)
+      for (int position = 1; position <= 3; position++) begin
+        clear_counts();
+        set_stopped(2 + position);
+        if (at_limit) begin
+          set_enable(1'b0);
+          axi_write_expect(counter_address(2 + position), FULL, 4'hf, OKAY);
+          wait_axi_idle();
+        end
+        before_clear = writes_done;
+        for (int k = 0; k < 6; k++) axi_read(STATUS);
+        fork
+          collect_reads(6);
+          begin
+            wait_cycles(position * gap_poll);
+            axi_write_expect(12'h008, 32'h3, 4'h1, OKAY);
+          end
+        join
+        zero_seen = 1'b0;
+        set_seen = 1'b0;
+        for (int k = 0; k < 6; k++) begin
+          expected = poll_writes[k] == before_clear;
+          check(poll_data[k][24] == expected, $sformatf("STATUS read %0d around a clear: %08h", k, poll_data[k]));
+          set_seen |= expected;
+          zero_seen |= !expected;
+        end
+        require(set_seen && zero_seen, "STATUS read on both sides of a clear");
+        set_enable(1'b1);
+        wait_axi_idle();
+      end
+
+    // CONTROL writes that do not clear
+    clear_counts();
+    set_stopped(1);
+    axi_write_expect(12'h008, 32'h3, 4'h2, OKAY);
+    axi_write_expect(12'h008, 32'h1, 4'h1, OKAY);
+    axi_write_expect(12'h008, 32'hffff_fffd, 4'hf, OKAY);
+    wait_axi_idle();
+    expect_stopped(1'b1, "CONTROL written without a clear");
+    axi_write_expect(12'h008, 32'h2, 4'h1, OKAY);
+    wait_axi_idle();
+    expect_stopped(1'b0, "cleared with counting off");
+    set_enable(1'b1);
+    wait_axi_idle();
+
+    // a STATUS read across a core reset of minimum length in mid-traffic, then one in the first cycle after it
+    for (int at_limit = 0; at_limit < 2; at_limit++)
+      for (int offset = 0; offset < 16; offset++) begin
+        wait_axi_idle();
+        wait_core_run();
+        clear_counts();
+        set_stopped(offset % 7);
+        if (at_limit) axi_write_expect(counter_address(offset % 7), FULL, 4'hf, OKAY);
+        wait_axi_idle();
+        expect_stopped(1'b1, "before a core reset");
+        while (axi_clk_en != 1'(offset / 8)) @(negedge clk);
+        axi_read(STATUS);
+        fork
+          begin
+            wait_cycles(offset % 8);
+            core_reset(2);
+          end
+          watch_responses(1'b0);
+          collect_reads(2);
+          begin
+            while (model.obs_core_state == CORE_RUN) @(negedge clk);
+            read_first_cycle_at(STATUS);
+          end
+        join
+        read_cycle = watch_read_at - 2;
+        expected = 1'b1;
+        for (int i = 0; i < read_cycle; i++)
+          if (watch_state[i] == CORE_RESET) expected = 1'b0;
+        check(poll_data[0][24] == expected, $sformatf("STATUS read across a core reset at offset %0d: %08h, expected bit 24 %0d",
+                                                      offset, poll_data[0], expected));
+        check(!poll_data[1][24], $sformatf("STATUS read in the first cycle after a core reset: %08h", poll_data[1]));
+        wait_axi_idle();
+      end
+
+    // an AXI reset of minimum length leaves the flag, set or clear, with the counter at or below the limit
+    for (int state = 0; state < 3; state++)
+      for (int offset = 0; offset < 8; offset++) begin
+        wait_axi_idle();
+        wait_core_run();
+        clear_counts();
+        if (state > 0) set_stopped(offset % 7);
+        if (state == 2) axi_write_expect(counter_address(offset % 7), FULL, 4'hf, OKAY);
+        wait_axi_idle();
+        while (axi_clk_en != 1'(offset % 2)) @(negedge clk);
+        axi_read(STATUS);
+        wait_cycles(offset);
+        axi_reset(8);
+        read_first_cycle_at(STATUS);
+        wait_axi_idle();
+        check(last_read_data[24] == (state > 0), $sformatf("STATUS read in the first cycle after an AXI reset: %08h", last_read_data));
+        expect_stopped(state > 0, "after an AXI reset");
+      end
+
+    // both resets at their minimum length together
+    for (int offset = 0; offset < 4; offset++) begin
+      wait_axi_idle();
+      wait_core_run();
+      set_stopped(offset);
+      while (axi_clk_en != 1'(offset % 2)) @(negedge clk);
+      fork
+        core_reset(2);
+        axi_reset(8);
+      join
+      read_first_cycle_at(STATUS);
+      wait_axi_idle();
+      check(!last_read_data[24], $sformatf("STATUS read in the first cycle after both resets: %08h", last_read_data));
+    end
+
+    p_bready = 80;
+    p_rready = 80;
+    axi_delay_max = 3;
+  endtask
+
   task automatic test_directed();
     // independent adds, one a cycle, so that released rows are written again soon
     p_mul = 0;
@@ -2314,12 +2602,18 @@
     axi_delay_max = 1;
     wait_cycles(300);
 
-    // each alone in mid-traffic, at minimum length, at both phases
+    // each alone in mid-traffic, at minimum length, at both phases, with STATUS bit 24 set
     for (int phase = 0; phase < 2; phase++) begin
+      axi_write(counter_address(1), FULL, 4'hf);
+      axi_write(counter_address(1), 32'h0000_0003, 4'hf);
+      wait_cycles(60);
       while (axi_clk_en != phase[0]) @(negedge clk);
       core_reset(2);
       wait_core_run();
       wait_cycles(120);
+      axi_write(counter_address(1), FULL, 4'hf);
+      axi_write(counter_address(1), 32'h0000_0003, 4'hf);
+      wait_cycles(60);
       while (axi_clk_en != phase[0]) @(negedge clk);
       axi_reset(8);
       wait_core_run();
@@ -2345,6 +2639,15 @@
       wait_cycles(60);
     end
 
+    // a second core reset of minimum length, seen by the sequencer in its stop, reset, quiet and run states
+    for (int gap = 1; gap <= 14; gap++) begin
+      core_reset(2);
+      wait_cycles(gap);
+      core_reset(2);
+      wait_core_run();
+      wait_cycles(40);
+    end
+
     // results issued before a core reset and presented after it
     // background accesses stop first, since a random latency write would replace the pending 8
     p_axi_random = 0;
@@ -2368,6 +2671,11 @@
     for (int which = 0; which < 3; which++)
       for (int phase = 0; phase < 2; phase++)
         for (int offset = 0; offset < 14; offset += 1 + which) begin
+          if (offset % 2 == 0) begin
+            axi_write(counter_address(offset % 7), FULL, 4'hf);
+            axi_write(counter_address(offset % 7), 32'(offset), 4'hf);
+          end else
+            axi_write(12'h008, 32'h3, 4'h1);
           wait_axi_idle();
           while (axi_clk_en != phase[0]) @(negedge clk);
           if (offset % 3 == 0) axi_write(12'h024, 32'h0100_0000 + offset, 4'hf);
@@ -2566,7 +2874,7 @@
     s_axi_rready = 1'b0;
     scan_en = 1'b0;
     scan_in = 16'd0;
-    max_cycles = test_name == "axi" ? 36000 : 12000;
+    max_cycles = test_name == "axi" ? 60000 : 12000;
     if (test_name == "start") start_minimum();
     else start();
     $asserton;
