module fprs_core_reset_seq (
    input  logic clk,
    input  logic reset_sync_n,
    output logic core_reset,
    output logic core_quiet,
    output logic core_stop,
    output logic core_run_next
);

    logic [2:0] stop_count_q;
    logic       reset_q;
    logic       quiet_q;
    logic [2:0] quiet_count_q;
    logic       core_stop_q;
    logic [4:0] low_history_q;

    logic in_stop;
    logic stop_done;
    logic quiet_done;
    logic running;
    logic low_for_six;
    logic go_reset;
    logic go_stop;
    logic go_quiet;

    // state decode
    assign in_stop = stop_count_q != 3'd0;
    assign stop_done = stop_count_q >= 3'd5;
    assign quiet_done = quiet_count_q == 3'd7;
    assign running = !in_stop && !reset_q && !quiet_q;

    // six low cycles in a row force the reset state whatever the state registers hold,
    // so an unknown or illegal code at power-up still reaches reset. From the run state
    // the normal sequence reaches reset after the same six cycles, so the two never differ.
    assign low_for_six = !reset_sync_n && (&low_history_q);

    // next state
    assign go_reset = low_for_six || (in_stop && stop_done) || ((reset_q || quiet_q) && !reset_sync_n);
    assign go_stop = !go_reset && (in_stop || (running && !reset_sync_n));
    assign go_quiet = !go_reset && !go_stop && (reset_q || (quiet_q && !quiet_done));

    always_ff @(posedge clk) begin
        low_history_q <= {low_history_q[3:0], !reset_sync_n};
        reset_q <= go_reset;
        quiet_q <= go_quiet;
        core_stop_q <= go_reset || go_stop || go_quiet;
    end

    // both counters load through a select, not an if, so that an unknown start stays
    // unknown in four-state simulation. An if takes its else branch on X, which cleared
    // the counters and let core_reset read 0 before any reset had acted.
    always_ff @(posedge clk) begin
        stop_count_q <= go_stop ? (in_stop ? stop_count_q + 3'd1 : 3'd1) : 3'd0;
    end

    always_ff @(posedge clk) begin
        quiet_count_q <= (go_quiet && quiet_q && !reset_q) ? quiet_count_q + 3'd1 : 3'd0;
    end

    assign core_reset = reset_q;
    assign core_quiet = quiet_q;
    assign core_stop = core_stop_q;
    assign core_run_next = !(go_reset || go_stop || go_quiet);

endmodule
