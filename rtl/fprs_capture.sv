module fprs_capture
    import fprs_pkg::*;
#(
    parameter int ENTRIES = 48
) (
    input  logic                                 clk,
    input  logic                                 reset,

    input  logic [2*ENTRIES-1:0]                 candidate_urgent,
    input  logic [2*ENTRIES-1:0]                 candidate_five,
    input  logic [2*ENTRIES-1:0]                 candidate_four,
    input  logic [2*ENTRIES-1:0]                 candidate_multiply,
    input  logic [2*ENTRIES-1:0]                 candidate_load,

    // sources of the micro-op written now that enter late with the load at age 3
    input  logic                                 write,
    input  logic [ENTRIES-1:0]                   alloc_select,
    input  logic [1:0]                           alloc_late,

    input  logic [WINDOW_STAGES-1:0][81:0]       window_operand,

    output logic [2*ENTRIES-1:0]                 capture_now,
    output logic [2*ENTRIES-1:0]                 capture_next,
    output logic                                 capture_valid,
    output logic                                 capture_valid_next,
    output logic [5:0]                           capture_address,
    output logic                                 capture_second,
    output logic [81:0]                          capture_operand,

    output logic                                 hold,
    output logic                                 hold_next,
    output logic                                 pipe_hold,
    output logic                                 ld_hold
);

    localparam int SOURCES = 2 * ENTRIES;

    logic [SOURCES-1:0]       capture_q;
    logic                     capture_valid_q;
    logic [WINDOW_STAGES-1:0] capture_stage_q;
    logic                     hold_q;
    logic                     pipe_hold_q;
    logic                     ld_hold_q;

    logic [SOURCES-1:0]       dispatch_urgent;
    logic [SOURCES-1:0]       urgent;
    logic [SOURCES-1:0]       from_load;
    logic [SOURCES-1:0]       urgent_below;
    logic [SOURCES-1:0]       five_below;
    logic [SOURCES-1:0]       four_below;
    logic                     any_urgent;
    logic                     any_five;
    logic                     any_four;
    logic                     two_urgent;
    logic [SOURCES-1:0]       pick;
    logic                     pick_multiply;
    logic                     pick_load;
    logic [WINDOW_STAGES-1:0] stage_next;
    logic [ENTRIES-1:0]       capture_entry;

    // below[i] is set when any lower source is set, in log depth
    function automatic logic [SOURCES-1:0] lower_set(input logic [SOURCES-1:0] vector);
        logic [SOURCES-1:0] below;
        below = vector << 1;
        for (int shift = 1; shift < SOURCES; shift = shift * 2)
            below = below | (below << shift);
        return below;
    endfunction

    for (genvar e = 0; e < ENTRIES; e++) begin : g_dispatch
        assign dispatch_urgent[2*e] = write & alloc_select[e] & alloc_late[0];
        assign dispatch_urgent[2*e+1] = write & alloc_select[e] & alloc_late[1];
    end

    assign urgent = candidate_urgent | dispatch_urgent;
    assign from_load = candidate_load | dispatch_urgent;

    // pick: urgent first, then age 5, then age 4, lowest source in each group
    assign urgent_below = lower_set(urgent);
    assign five_below = lower_set(candidate_five);
    assign four_below = lower_set(candidate_four);
    assign any_urgent = |urgent;
    assign any_five = |candidate_five;
    assign any_four = |candidate_four;
    assign two_urgent = |(urgent & urgent_below);

    always_comb begin
        if (any_urgent)
            pick = urgent & ~urgent_below;
        else if (any_five)
            pick = candidate_five & ~five_below;
        else
            pick = candidate_four & ~four_below;
    end

    assign pick_multiply = |(pick & candidate_multiply);
    assign pick_load = |(pick & from_load);

    // window stage of the picked operand in the next cycle
    always_comb begin
        stage_next = '0;
        if (any_urgent && pick_load)
            stage_next[WINDOW_LOAD] = 1'b1;
        else if (any_urgent)
            stage_next[pick_multiply ? WINDOW_MUL + 3 : WINDOW_ADD + 3] = 1'b1;
        else if (any_five)
            stage_next[pick_multiply ? WINDOW_MUL + 2 : WINDOW_ADD + 2] = 1'b1;
        else if (any_four)
            stage_next[pick_multiply ? WINDOW_MUL + 1 : WINDOW_ADD + 1] = 1'b1;
    end

    assign capture_valid_next = any_urgent | any_five | any_four;
    assign hold_next = two_urgent;
    assign capture_next = pick;

    always_ff @(posedge clk) begin
        if (reset) begin
            capture_q <= '0;
            capture_valid_q <= 1'b0;
            capture_stage_q <= '0;
            hold_q <= 1'b0;
            pipe_hold_q <= 1'b0;
            ld_hold_q <= 1'b0;
        end else begin
            capture_q <= pick;
            capture_valid_q <= capture_valid_next;
            capture_stage_q <= stage_next;
            hold_q <= hold_next;
            pipe_hold_q <= hold_next;
            ld_hold_q <= hold_next;
        end
    end

    // capture write
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
        assign capture_entry[e] = capture_q[2*e] | capture_q[2*e+1];
    end

    always_comb begin
        capture_address = '0;
        capture_second = 1'b0;
        capture_operand = '0;
        for (int e = 0; e < ENTRIES; e++) begin
            capture_address = capture_address | ({6{capture_entry[e]}} & 6'(e));
            capture_second = capture_second | capture_q[2*e+1];
        end
        for (int k = 0; k < WINDOW_STAGES; k++)
            capture_operand = capture_operand | ({82{capture_stage_q[k]}} & window_operand[k]);
    end

    assign capture_now = capture_q;
    assign capture_valid = capture_valid_q;
    assign hold = hold_q;
    assign pipe_hold = pipe_hold_q;
    assign ld_hold = ld_hold_q;

    held_cycle_captures: assert property (@(posedge clk)
        (reset !== 1'b0) || !hold_q || capture_valid_q)
        else $error("held cycle without a capture write");

    one_capture: assert property (@(posedge clk)
        (reset !== 1'b0) || ((capture_q & (capture_q - 1'b1)) == '0 && capture_valid_q == |capture_q))
        else $error("more than one capture write in a cycle");

endmodule
