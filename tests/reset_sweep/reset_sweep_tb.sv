module reset_sweep_tb;
  logic clk = 0, rst_n;
  logic sync_n, core_reset, core_quiet, core_stop, core_run_next;
  fprs_reset_sync u_sync (.clk(clk), .reset_in_n(rst_n), .reset_out_n(sync_n));
  fprs_core_reset_seq u_seq (.clk(clk), .reset_sync_n(sync_n), .core_reset(core_reset), .core_quiet(core_quiet),
                             .core_stop(core_stop), .core_run_next(core_run_next));
  always #0.5 clk = ~clk;
  int bad, latest_run, latest_reset;
  bit no_pulse;

  initial begin
    bad = 0; latest_run = 0; latest_reset = 0;
    no_pulse = $test$plusargs("no_pulse");
    rst_n = 1;
    for (int s = 0; s < (1 << 16); s++) begin
      int first_reset, run_from, cycles;
      logic [15:0] v;
      v = 16'(s);
      @(negedge clk);
      force u_sync.stage1_q = v[0];
      force u_sync.stage2_q = v[1];
      force u_seq.low_history_q = v[6:2];
      force u_seq.stop_count_q = v[9:7];
      force u_seq.reset_q = v[10];
      force u_seq.quiet_q = v[11];
      force u_seq.quiet_count_q = v[14:12];
      force u_seq.core_stop_q = v[15];
      #0.1;
      release u_sync.stage1_q; release u_sync.stage2_q; release u_seq.low_history_q; release u_seq.stop_count_q;
      release u_seq.reset_q; release u_seq.quiet_q; release u_seq.quiet_count_q; release u_seq.core_stop_q;
      // rst_n low over two rising edges, then high, as in test=start
      rst_n = no_pulse;
      first_reset = -1; run_from = -1;
      for (cycles = 1; cycles <= 60; cycles++) begin
        @(negedge clk);
        if (cycles == 2) rst_n = 1;
        if ($isunknown({core_reset, core_quiet, core_stop, core_run_next})) begin bad++; break; end
        if (core_reset && first_reset < 0) first_reset = cycles;
        if (!core_stop && !core_reset && !core_quiet && run_from < 0 && first_reset >= 0) run_from = cycles;
        if (run_from >= 0 && (core_stop || core_reset || core_quiet)) begin
          if (bad < 5) $display("start %h: left run at cycle %0d", v, cycles);
          bad++; break;
        end
      end
      if (first_reset < 0 || run_from < 0) begin
        if (bad < 5) $display("start %h: reset at %0d, run from %0d", v, first_reset, run_from);
        bad++;
      end
      if (first_reset > latest_reset) latest_reset = first_reset;
      if (run_from > latest_run) latest_run = run_from;
      // back to run with a long pulse, ready for the next start
      rst_n = 1;
    end
    $display("sweep: %0d starts, %0d bad, last first reset in cycle %0d, last run from cycle %0d", 1 << 16, bad, latest_reset, latest_run);
    if (bad > 0)
      $fatal(1, "FAIL sweep: %0d start states do not reach reset and run", bad);
    $display("pass sweep: every start state reaches reset and then run");
    $finish;
  end
endmodule
