module fprs_axi_reset_seq (
    input  logic axi_clk,
    input  logic reset_sync_n,
    output logic axi_reset,
    output logic axi_stop
);

    logic stop_q;
    logic reset_q;
    logic release_q;
    logic low_history_q;

    logic running;
    logic low_for_two;
    logic go_reset;
    logic go_stop;
    logic go_release;

    assign running = !stop_q && !reset_q && !release_q;

    // two low cycles in a row force the reset state whatever the state registers hold,
    // which is when the normal sequence reaches it from the run state.
    assign low_for_two = !reset_sync_n && low_history_q;

    // next state
    assign go_reset = low_for_two || stop_q || ((reset_q || release_q) && !reset_sync_n);
    assign go_stop = !go_reset && running && !reset_sync_n;
    assign go_release = !go_reset && reset_q;

    always_ff @(posedge axi_clk) begin
        low_history_q <= !reset_sync_n;
        stop_q <= go_stop;
        reset_q <= go_reset;
        release_q <= go_release;
    end

    // the readies are registers, so they take the stop from the next-state logic. axi_stop
    // is high in every cycle whose next cycle is not in the run state.
    assign axi_stop = go_reset || go_stop || go_release;
    assign axi_reset = reset_q;

endmodule
