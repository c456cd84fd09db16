module fprs_capture
    import fprs_pkg::*;
#(
    parameter int ENTRIES = 48
) (
    input  logic                                 clk,
    input  logic                                 reset,

    input  logic [2*ENTRIES-1:0]                 candidate_urgent,
    input  logic [2*ENTRIES-1:0]                 candidate_five,
    input  logic [2*ENTRIES-1:0][1:0]            source_producer,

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
    logic                     capture_urgent_q;
    logic                     hold_q;
    logic                     pipe_hold_q;
    logic                     ld_hold_q;

    logic [SOURCES-1:0]       dispatch_urgent;
    logic [SOURCES-1:0]       urgent;
    logic [SOURCES-1:0]       urgent_below;
    logic [SOURCES-1:0]       five_below;
    logic                     any_urgent;
    logic                     any_five;
    logic                     two_urgent;
    logic [SOURCES-1:0]       pick;
    logic [SOURCES-1:0]       from_multiply;
    logic [SOURCES-1:0]       from_load;
    logic                     capture_multiply;
    logic                     capture_load;
    logic [WINDOW_STAGES-1:0] capture_stage;
    logic [ENTRIES-1:0]       capture_entry;

    // below[i] is set when any lower source is set, in log depth
    function automatic logic [SOURCES-1:0] lower_set(input logic [SOURCES-1:0] vector);
        logic [SOURCES-1:0] below;
        below = vector << 1;
        for (int shift = 1; shift < SOURCES; shift = shift * 2)
            below = below | (below << shift);
        return below;
    endfunction

    // two or more bits set, by a tree of (any, two) pairs
    function automatic logic two_or_more(input logic [SOURCES-1:0] vector);
        logic [SOURCES-1:0] any;
        logic [SOURCES-1:0] two;
        any = vector;
        two = '0;
        for (int width = SOURCES; width > 1; width = (width + 1) / 2) begin
            for (int k = 0; k < (width + 1) / 2; k++) begin
                if (2 * k + 1 < width) begin
                    two[k] = two[2*k] | two[2*k+1] | (any[2*k] & any[2*k+1]);
                    any[k] = any[2*k] | any[2*k+1];
                end else begin
                    two[k] = two[2*k];
                    any[k] = any[2*k];
                end
            end
        end
        return two[0];
    endfunction

    for (genvar e = 0; e < ENTRIES; e++) begin : g_dispatch
        assign dispatch_urgent[2*e] = write & alloc_select[e] & alloc_late[0];
        assign dispatch_urgent[2*e+1] = write & alloc_select[e] & alloc_late[1];
    end

    assign urgent = candidate_urgent | dispatch_urgent;

    // pick: urgent first, then age 5, lowest source in each group
    assign urgent_below = lower_set(urgent);
    assign five_below = lower_set(candidate_five);
    assign any_urgent = |urgent;
    assign any_five = |candidate_five;
    assign two_urgent = two_or_more(urgent);

    always_comb begin
        if (any_urgent)
            pick = urgent & ~urgent_below;
        else
            pick = candidate_five & ~five_below;
    end


    assign capture_valid_next = any_urgent | any_five;
    assign hold_next = two_urgent;
    assign capture_next = pick;

    always_ff @(posedge clk) begin
        if (reset) begin
            capture_q <= '0;
            capture_valid_q <= 1'b0;
            capture_urgent_q <= 1'b0;
            hold_q <= 1'b0;
            pipe_hold_q <= 1'b0;
            ld_hold_q <= 1'b0;
        end else begin
            capture_q <= pick;
            capture_valid_q <= capture_valid_next;
            capture_urgent_q <= any_urgent;
            hold_q <= hold_next;
            pipe_hold_q <= hold_next;
            ld_hold_q <= hold_next;
        end
    end

    // capture write
    // the window stage is found from the captured source's producer in the write cycle
    // rather than at the pick, which keeps a wide reduction off the pick's path.
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
        assign capture_entry[e] = capture_q[2*e] | capture_q[2*e+1];
    end

    for (genvar i = 0; i < SOURCES; i++) begin : g_producer
        assign from_multiply[i] = source_producer[i] == FROM_MUL;
        assign from_load[i] = source_producer[i] == FROM_LOAD;
    end

    assign capture_multiply = |(capture_q & from_multiply);
    assign capture_load = |(capture_q & from_load);

    always_comb begin
        capture_stage = '0;
        if (capture_urgent_q && capture_load)
            capture_stage[WINDOW_LOAD] = 1'b1;
        else if (capture_urgent_q)
            capture_stage[capture_multiply ? WINDOW_MUL + 3 : WINDOW_ADD + 3] = 1'b1;
        else if (capture_valid_q)
            capture_stage[capture_multiply ? WINDOW_MUL + 2 : WINDOW_ADD + 2] = 1'b1;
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
            capture_operand = capture_operand | ({82{capture_stage[k]}} & window_operand[k]);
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
