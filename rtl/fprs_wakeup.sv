module fprs_wakeup
    import fprs_pkg::*;
(
    input  logic                             clk,
    input  logic                             reset,
    input  logic                             hold,
    input  logic                             quiet,

    input  logic                             ld_wake_valid,
    input  logic [6:0]                       ld_wake_tag,

    // destination tags of the micro-ops in S+1
    input  logic                             add_inject_valid,
    input  logic [6:0]                       add_inject_tag,
    input  logic                             mul_inject_valid,
    input  logic [6:0]                       mul_inject_tag,
    input  logic [3:0]                       add_latency,
    input  logic [3:0]                       mul_latency,

    // destination of the micro-op in the dispatch register
    input  logic                             kill_valid,
    input  logic [6:0]                       kill_tag,

    output logic                             add_broadcast_valid,
    output logic [6:0]                       add_broadcast_tag,
    output logic                             mul_broadcast_valid,
    output logic [6:0]                       mul_broadcast_tag,
    output logic                             load_broadcast_valid,
    output logic [6:0]                       load_broadcast_tag,

    // broadcast stages for the insertion check
    output logic [BROADCAST_STAGES-1:0]      broadcast_valid,
    output logic [BROADCAST_STAGES-1:0][6:0] broadcast_tag
);

    localparam int LAST = 9;

    logic [1:0][LAST:1]      line_valid_q;
    logic [1:0][LAST:1][6:0] line_tag_q;

    logic [1:0][LAST:1]      line_valid_next;
    logic [1:0][LAST:1][6:0] line_tag_next;

    logic                    ld_wake_valid_q;
    logic [6:0]              ld_wake_tag_q;

    // insertion-valid bits of the add, multiply and load broadcasts at age 0, 1 and 2
    logic [2:0]              age0_live_q;
    logic [2:0]              age1_live_q;
    logic [2:0][6:0]         age1_tag_q;
    logic [2:0]              age2_live_q;
    logic [2:0][6:0]         age2_tag_q;

    logic [1:0]              inject_valid;
    logic [1:0][6:0]         inject_tag;
    logic [1:0][3:0]         inject_stage;
    logic [2:0]              age0_next;
    logic [1:0][6:0]         age0_tag_next;
    logic [2:0][6:0]         age0_tag;

    assign inject_valid = {mul_inject_valid, add_inject_valid};
    assign inject_tag = {mul_inject_tag, add_inject_tag};

    // a tag enters the line in S+1 at the stage from which it reaches the last stage,
    // the broadcast register, in S+L+2.
    assign inject_stage[0] = 4'd9 - add_latency;
    assign inject_stage[1] = 4'd9 - mul_latency;

    // delay lines
    for (genvar p = 0; p < 2; p++) begin : g_line
        for (genvar k = 1; k <= LAST; k++) begin : g_stage
            logic inject_here;
            logic shift_valid;
            logic [6:0] shift_tag;

            assign inject_here = inject_valid[p] & (inject_stage[p] == 4'(k));

            if (k == 1) begin : g_first
                assign shift_valid = 1'b0;
                assign shift_tag = '0;
            end else begin : g_next
                assign shift_valid = line_valid_q[p][k-1];
                assign shift_tag = line_tag_q[p][k-1];
            end

            assign line_valid_next[p][k] = inject_here | shift_valid;
            assign line_tag_next[p][k] = inject_here ? inject_tag[p] : shift_tag;

            always_ff @(posedge clk) begin
                if (reset)
                    line_valid_q[p][k] <= 1'b0;
                else if (!hold)
                    line_valid_q[p][k] <= line_valid_next[p][k];
            end

            always_ff @(posedge clk) begin
                if (!hold)
                    line_tag_q[p][k] <= line_tag_next[p][k];
            end

            line_no_overwrite: assert property (@(posedge clk)
                (reset !== 1'b0) || hold || !inject_here || !shift_valid)
                else $error("pipe %0d delay line overwrites a tag in flight at stage %0d", p, k);
        end
    end

    // load wakeup register
    always_ff @(posedge clk) begin
        if (reset)
            ld_wake_valid_q <= 1'b0;
        else if (!hold)
            ld_wake_valid_q <= ld_wake_valid & ~quiet;
    end

    always_ff @(posedge clk) begin
        if (!hold)
            ld_wake_tag_q <= ld_wake_tag;
    end

    assign age0_tag = {ld_wake_tag_q, line_tag_q[1][LAST], line_tag_q[0][LAST]};
    assign age0_next = {ld_wake_valid & ~quiet, line_valid_next[1][LAST], line_valid_next[0][LAST]};
    assign age0_tag_next = {line_tag_next[1][LAST], line_tag_next[0][LAST]};

    // broadcast history
    // age 0 keeps an insertion-valid bit of its own, because the station wakes on the
    // broadcast register itself. Each clear is taken against the tag that the stage is
    // about to hold, so that it covers the stages loaded at this edge. The load
    // announcement's age 0 is an input register and takes no clear, because under the
    // rename contract the port never presents the destination held in the dispatch register.
    for (genvar b = 0; b < 3; b++) begin : g_history
        logic kill0;
        logic kill1;
        logic kill2;

        if (b < 2) begin : g_line
            assign kill0 = kill_valid & (kill_tag == age0_tag_next[b]);
        end else begin : g_port
            assign kill0 = 1'b0;
        end

        assign kill1 = kill_valid & (kill_tag == age0_tag[b]);
        assign kill2 = kill_valid & (kill_tag == age1_tag_q[b]);

        always_ff @(posedge clk) begin
            if (reset) begin
                age0_live_q[b] <= 1'b0;
                age1_live_q[b] <= 1'b0;
                age2_live_q[b] <= 1'b0;
            end else if (!hold) begin
                age0_live_q[b] <= age0_next[b] & ~kill0;
                age1_live_q[b] <= age0_live_q[b] & ~kill1;
                age2_live_q[b] <= age1_live_q[b] & ~kill2;
            end
        end

        always_ff @(posedge clk) begin
            if (!hold) begin
                age1_tag_q[b] <= age0_tag[b];
                age2_tag_q[b] <= age1_tag_q[b];
            end
        end

        assign broadcast_valid[3*b] = age0_live_q[b];
        assign broadcast_valid[3*b+1] = age1_live_q[b];
        assign broadcast_valid[3*b+2] = age2_live_q[b];
        assign broadcast_tag[3*b] = age0_tag[b];
        assign broadcast_tag[3*b+1] = age1_tag_q[b];
        assign broadcast_tag[3*b+2] = age2_tag_q[b];
    end

    assign add_broadcast_valid = line_valid_q[0][LAST];
    assign add_broadcast_tag = line_tag_q[0][LAST];
    assign mul_broadcast_valid = line_valid_q[1][LAST];
    assign mul_broadcast_tag = line_tag_q[1][LAST];
    assign load_broadcast_valid = ld_wake_valid_q;
    assign load_broadcast_tag = ld_wake_tag_q;

    // every granted tag reaches the broadcast register exactly once when no tag is
    // overwritten in the line and the line is empty whenever a latency changes.
    add_latency_drained: assert property (@(posedge clk)
        (reset !== 1'b0) || ($past(reset) !== 1'b0) || add_latency == $past(add_latency) || line_valid_q[0] == '0)
        else $error("add latency changed with a tag in the delay line");

    mul_latency_drained: assert property (@(posedge clk)
        (reset !== 1'b0) || ($past(reset) !== 1'b0) || mul_latency == $past(mul_latency) || line_valid_q[1] == '0)
        else $error("multiply latency changed with a tag in the delay line");

endmodule
