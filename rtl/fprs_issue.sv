module fprs_issue
    import fprs_pkg::*;
#(
    parameter int ENTRIES = 48
) (
    input  logic                        clk,
    input  logic                        reset,
    input  logic                        hold,
    input  logic [ENTRIES-1:0]          grant,

    input  logic [ENTRIES-1:0][7:0]     entry_dst,
    input  logic [2*ENTRIES-1:0][1:0]   source_state,
    input  logic [2*ENTRIES-1:0][1:0]   source_producer,
    input  logic [2*ENTRIES-1:0][2:0]   source_timer,

    output logic                        inject_valid,
    output logic [6:0]                  inject_tag,
    output logic                        read_enable,
    output logic [5:0]                  read_address,
    output logic [ENTRIES-1:0]          release_entries,
    output logic                        released,
    output logic                        payload_load,
    output logic                        stage3_valid,
    output logic [1:0][PICKS-1:0]       stage3_pick
);

    logic [ENTRIES-1:0]    grant_q;
    logic                  stage2_valid_q;
    logic [5:0]            stage2_address_q;
    logic [1:0][PICKS-1:0] stage2_pick_q;
    logic                  stage3_valid_q;
    logic [1:0][PICKS-1:0] stage3_pick_q;

    logic                  stage1_valid;
    logic [5:0]            stage1_address;
    logic [7:0]            stage1_dst;
    logic [1:0][1:0]       stage1_state;
    logic [1:0][1:0]       stage1_producer;
    logic [1:0][2:0]       stage1_timer;
    logic [1:0][PICKS-1:0] stage1_pick;

    // granted entry in S+1
    always_comb begin
        stage1_address = '0;
        stage1_dst = '0;
        stage1_state = '0;
        stage1_producer = '0;
        stage1_timer = '0;
        for (int e = 0; e < ENTRIES; e++) begin
            stage1_address = stage1_address | ({6{grant_q[e]}} & 6'(e));
            stage1_dst = stage1_dst | ({8{grant_q[e]}} & entry_dst[e]);
            for (int s = 0; s < 2; s++) begin
                stage1_state[s] = stage1_state[s] | ({2{grant_q[e]}} & source_state[2*e+s]);
                stage1_producer[s] = stage1_producer[s] | ({2{grant_q[e]}} & source_producer[2*e+s]);
                stage1_timer[s] = stage1_timer[s] | ({3{grant_q[e]}} & source_timer[2*e+s]);
            end
        end
    end

    assign stage1_valid = |grant_q;

    // the sources have moved on once since the grant, so a woken source's timer is one
    // more than the age of its value in S+3, and a late pipe source is at age 3.
    for (genvar s = 0; s < 2; s++) begin : g_pick
        logic       from_payload;
        logic       from_load;
        logic       from_mul;
        logic [1:0] age;

        assign from_payload = stage1_state[s] == IN_PAYLOAD;
        assign from_load = stage1_producer[s] == FROM_LOAD;
        assign from_mul = stage1_producer[s] == FROM_MUL;
        assign age = (stage1_state[s] == WOKEN) ? 2'(stage1_timer[s] - 3'd1) : 2'd3;

        always_comb begin
            stage1_pick[s] = '0;
            if (from_payload)
                stage1_pick[s][PICK_PAYLOAD] = 1'b1;
            else if (from_load)
                stage1_pick[s][PICK_WINDOW + WINDOW_LOAD] = 1'b1;
            else if (from_mul)
                stage1_pick[s][PICK_WINDOW + WINDOW_MUL + int'(age)] = 1'b1;
            else
                stage1_pick[s][PICK_WINDOW + WINDOW_ADD + int'(age)] = 1'b1;
        end

        operand_available: assert property (@(posedge clk)
            (reset !== 1'b0) || hold || !stage1_valid
            || (stage1_state[s] == IN_PAYLOAD)
            || (stage1_state[s] == WOKEN && stage1_producer[s] != FROM_LOAD && stage1_timer[s] >= 3'd1 && stage1_timer[s] <= 3'd3)
            || (stage1_state[s] == LATE && stage1_producer[s] != FROM_LOAD && stage1_timer[s] == 3'd4)
            || (stage1_state[s] == LATE && stage1_producer[s] == FROM_LOAD && stage1_timer[s] == 3'd1))
            else $error("source %0d of a granted entry has no operand in the payload or the window", s);
    end

    // grant, S+2 and S+3 registers
    always_ff @(posedge clk) begin
        if (reset) begin
            grant_q <= '0;
            stage2_valid_q <= 1'b0;
            stage3_valid_q <= 1'b0;
        end else if (!hold) begin
            grant_q <= grant;
            stage2_valid_q <= stage1_valid;
            stage3_valid_q <= stage2_valid_q;
        end
    end

    always_ff @(posedge clk) begin
        if (!hold) begin
            stage2_address_q <= stage1_address;
            stage2_pick_q <= stage1_pick;
            stage3_pick_q <= stage2_pick_q;
        end
    end

    // a held cycle re-reads the entry in S+2, so that the macro output still holds its
    // row when the hold ends.
    assign read_enable = hold ? stage2_valid_q : stage1_valid;
    assign read_address = hold ? stage2_address_q : stage1_address;

    assign inject_valid = ~hold & stage1_valid & stage1_dst[7];
    assign inject_tag = stage1_dst[6:0];

    assign payload_load = ~hold & stage2_valid_q;
    assign released = ~hold & stage2_valid_q;

    for (genvar e = 0; e < ENTRIES; e++) begin : g_release
        assign release_entries[e] = released & (stage2_address_q == 6'(e));
    end

    assign stage3_valid = stage3_valid_q;
    assign stage3_pick = stage3_pick_q;

endmodule
