module fprs_station
    import fprs_pkg::*;
#(
    parameter int ENTRIES = 48
) (
    input  logic                             clk,
    input  logic                             reset,
    input  logic                             hold,

    // broadcasts of this cycle
    input  logic                             add_broadcast_valid,
    input  logic [6:0]                       add_broadcast_tag,
    input  logic                             mul_broadcast_valid,
    input  logic [6:0]                       mul_broadcast_tag,
    input  logic                             load_broadcast_valid,
    input  logic [6:0]                       load_broadcast_tag,

    // entry write
    input  logic                             write,
    input  logic [ENTRIES-1:0]               alloc_select,
    input  logic                             alloc_multiply,
    input  logic                             alloc_dst_valid,
    input  logic [6:0]                       alloc_dst_tag,
    input  logic [1:0][6:0]                  alloc_source_tag,
    input  logic [1:0][1:0]                  alloc_source_state,
    input  logic [1:0][1:0]                  alloc_source_producer,
    input  logic [1:0][2:0]                  alloc_source_timer,

    // capture write of this cycle and the pick for the next
    input  logic [2*ENTRIES-1:0]             capture_now,
    input  logic [2*ENTRIES-1:0]             capture_next,

    input  logic [ENTRIES-1:0]               add_grant,
    input  logic [ENTRIES-1:0]               mul_grant,
    input  logic [ENTRIES-1:0]               release_entries,
    input  logic                             add_pending_next,
    input  logic                             mul_pending_next,

    output logic [ENTRIES-1:0]               add_request,
    output logic [ENTRIES-1:0]               mul_request,
    output logic [ENTRIES-1:0]               occupied,

    // entry contents for the issue pipelines
    output logic [ENTRIES-1:0][7:0]          entry_dst,
    output logic [2*ENTRIES-1:0][1:0]        source_state,
    output logic [2*ENTRIES-1:0][1:0]        source_producer,
    output logic [2*ENTRIES-1:0][2:0]        source_timer,

    // capture candidates for the next cycle
    output logic [2*ENTRIES-1:0]             candidate_urgent,
    output logic [2*ENTRIES-1:0]             candidate_five
);

    logic [ENTRIES-1:0]        valid_q;
    logic [ENTRIES-1:0]        granted_q;
    logic [ENTRIES-1:0]        multiply_q;
    logic [ENTRIES-1:0]        add_base_q;
    logic [ENTRIES-1:0]        mul_base_q;
    logic [ENTRIES-1:0][7:0]   dst_q;

    logic [2*ENTRIES-1:0][6:0] tag_q;
    logic [2*ENTRIES-1:0][1:0] state_q;
    logic [2*ENTRIES-1:0][1:0] producer_q;
    logic [2*ENTRIES-1:0][2:0] timer_q;
    logic [2*ENTRIES-1:0]      ready_q;

    logic [ENTRIES-1:0]        allocate;
    logic [ENTRIES-1:0]        valid_next;
    logic [ENTRIES-1:0]        multiply_next;
    logic [2*ENTRIES-1:0]      grantable;

    assign allocate = alloc_select & {ENTRIES{write}};
    assign valid_next = (valid_q & ~release_entries) | allocate;

    // entries
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry

        assign multiply_next[e] = allocate[e] ? alloc_multiply : multiply_q[e];

        always_ff @(posedge clk) begin
            if (reset) begin
                valid_q[e] <= 1'b0;
                granted_q[e] <= 1'b0;
                add_base_q[e] <= 1'b0;
                mul_base_q[e] <= 1'b0;
            end else begin
                valid_q[e] <= valid_next[e];
                granted_q[e] <= valid_next[e] & ~allocate[e] & (granted_q[e] | add_grant[e] | mul_grant[e]);
                add_base_q[e] <= valid_next[e] & ~multiply_next[e] & ~add_pending_next;
                mul_base_q[e] <= valid_next[e] & multiply_next[e] & ~mul_pending_next;
            end
        end

        always_ff @(posedge clk) begin
            if (allocate[e]) begin
                multiply_q[e] <= alloc_multiply;
                dst_q[e] <= {alloc_dst_valid, alloc_dst_tag};
            end
        end

        // the static part of each request is registered, so that only the broadcast
        // compare and the age matrix lie between the broadcast registers and the grant.
        assign add_request[e] = add_base_q[e] & ~granted_q[e] & grantable[2*e] & grantable[2*e+1];
        assign mul_request[e] = mul_base_q[e] & ~granted_q[e] & grantable[2*e] & grantable[2*e+1];

        assign entry_dst[e] = dst_q[e];
    end

    // sources
    for (genvar i = 0; i < 2*ENTRIES; i++) begin : g_source
        localparam int E = i / 2;
        localparam int S = i % 2;

        logic       match_add;
        logic       match_mul;
        logic       match_load;
        logic [1:0] state_next;
        logic [1:0] producer_next;
        logic [2:0] timer_next;
        logic       late;
        logic       pipe_producer;
        logic       load_producer;

        assign match_add = add_broadcast_valid & (add_broadcast_tag == tag_q[i]);
        assign match_mul = mul_broadcast_valid & (mul_broadcast_tag == tag_q[i]);
        assign match_load = load_broadcast_valid & (load_broadcast_tag == tag_q[i]);

        assign grantable[i] = ready_q[i] | ((state_q[i] == WAITING) & (match_add | match_mul | match_load));

        // next state
        always_comb begin
            state_next = state_q[i];
            producer_next = producer_q[i];
            timer_next = timer_q[i];
            if (allocate[E]) begin
                state_next = alloc_source_state[S];
                producer_next = alloc_source_producer[S];
                timer_next = alloc_source_timer[S];
            end else if (capture_now[i]) begin
                state_next = IN_PAYLOAD;
            end else if (!hold) begin
                case (state_q[i])
                    WAITING: begin
                        if (match_add) begin
                            state_next = WOKEN;
                            producer_next = FROM_ADD;
                            timer_next = 3'd1;
                        end else if (match_mul) begin
                            state_next = WOKEN;
                            producer_next = FROM_MUL;
                            timer_next = 3'd1;
                        end else if (match_load) begin
                            state_next = LATE;
                            producer_next = FROM_LOAD;
                            timer_next = 3'd1;
                        end
                    end
                    WOKEN: begin
                        if (timer_q[i] == 3'd3)
                            state_next = LATE;
                        timer_next = timer_q[i] + 3'd1;
                    end
                    LATE: begin
                        if (timer_q[i] != 3'd7)
                            timer_next = timer_q[i] + 3'd1;
                    end
                    default: begin
                    end
                endcase
            end
        end

        // a granted entry's sources move on like any other, so that the issue pipeline
        // reads in S+1 the age each operand will have in S+3. They are masked below.
        always_ff @(posedge clk) begin
            state_q[i] <= state_next;
            producer_q[i] <= producer_next;
            timer_q[i] <= timer_next;
            ready_q[i] <= (state_next == WOKEN) | (state_next == IN_PAYLOAD) | capture_next[i];
            if (allocate[E])
                tag_q[i] <= alloc_source_tag[S];
        end

        assign source_state[i] = state_q[i];
        assign source_producer[i] = producer_q[i];
        assign source_timer[i] = timer_q[i];

        // capture candidates
        assign late = valid_q[E] & ~granted_q[E] & (state_q[i] == LATE) & ~capture_now[i];
        assign pipe_producer = producer_q[i] != FROM_LOAD;
        assign load_producer = producer_q[i] == FROM_LOAD;

        // a held cycle leaves an urgent candidate for the next, which is picked first, so
        // only urgent candidates count after a held cycle.
        always_comb begin
            if (hold) begin
                candidate_urgent[i] = late & ((pipe_producer & (timer_q[i] == 3'd6)) | (load_producer & (timer_q[i] == 3'd3)));
                candidate_five[i] = 1'b0;
            end else begin
                candidate_urgent[i] = late & ((pipe_producer & (timer_q[i] == 3'd5)) | (load_producer & (timer_q[i] == 3'd2)));
                candidate_five[i] = late & pipe_producer & (timer_q[i] == 3'd4);
            end
        end


        late_value_captured: assert property (@(posedge clk)
            (reset !== 1'b0) || hold || !valid_q[E] || granted_q[E] || state_q[i] != LATE || capture_now[i]
            || !((pipe_producer && timer_q[i] == 3'd6) || (load_producer && timer_q[i] == 3'd3)))
            else $error("late source %0d leaves the window without a capture write", i);
    end

    assign occupied = valid_q;

endmodule
