module mutant108_station
    import fprs_pkg::*;
(
    input  logic                  clk,
    input  logic                  reset,
    input  logic                  hold,
    input  logic                  add_broadcast_valid,
    input  logic [6:0]            add_broadcast_tag,
    input  logic                  mul_broadcast_valid,
    input  logic [6:0]            mul_broadcast_tag,
    input  logic                  load_broadcast_valid,
    input  logic [6:0]            load_broadcast_tag,
    input  logic                  write,
    input  logic [63:0]           alloc_select,
    input  logic                  alloc_multiply,
    input  logic                  alloc_dst_valid,
    input  logic [6:0]            alloc_dst_tag,
    input  logic [1:0][6:0]       alloc_source_tag,
    input  logic [1:0][1:0]       alloc_source_state,
    input  logic [1:0][1:0]       alloc_source_producer,
    input  logic [1:0][2:0]       alloc_source_timer,
    input  logic [127:0]          capture_now,
    input  logic [127:0]          capture_next,
    input  logic [63:0]           add_grant,
    input  logic [63:0]           mul_grant,
    input  logic [63:0]           release_entries,
    input  logic                  add_pending_next,
    input  logic                  mul_pending_next
);

    localparam int ENTRIES = 64;
    localparam int ENTRY = 36;
    localparam int SOURCE = 72;
    localparam logic [2*ENTRIES-1:0][1:0] OTHER_SOURCES = ~((2*2*ENTRIES)'(2'b11) << (2 * SOURCE));

    typedef struct packed {
        logic [ENTRIES-1:0]          add_request;
        logic [ENTRIES-1:0]          mul_request;
        logic [ENTRIES-1:0]          occupied;
        logic [ENTRIES-1:0][7:0]     entry_dst;
        logic [2*ENTRIES-1:0][1:0]   source_state;
        logic [2*ENTRIES-1:0][2:0]   source_timer;
        logic [2*ENTRIES-1:0]        candidate_urgent;
        logic [2*ENTRIES-1:0]        candidate_five;
    } outputs_t;

    typedef struct packed {
        logic                  inject_valid;
        logic [6:0]            inject_tag;
        logic                  read_enable;
        logic [5:0]            read_address;
        logic [ENTRIES-1:0]    release_entries;
        logic                  released;
        logic                  payload_load;
        logic                  stage3_valid;
        logic [1:0][PICKS-1:0] stage3_pick;
    } issue_t;

    outputs_t                  original_out, mutant_out;
    logic [2*ENTRIES-1:0][1:0] original_producer, mutant_producer;
    issue_t                    original_add, original_mul, mutant_add, mutant_mul;

    fprs_station #(
        .ENTRIES (ENTRIES)
    ) original (
        .clk, .reset, .hold,
        .add_broadcast_valid, .add_broadcast_tag, .mul_broadcast_valid, .mul_broadcast_tag,
        .load_broadcast_valid, .load_broadcast_tag,
        .write, .alloc_select, .alloc_multiply, .alloc_dst_valid, .alloc_dst_tag, .alloc_source_tag,
        .alloc_source_state, .alloc_source_producer, .alloc_source_timer,
        .capture_now, .capture_next, .add_grant, .mul_grant, .release_entries,
        .add_pending_next, .mul_pending_next,
        .add_request      (original_out.add_request),
        .mul_request      (original_out.mul_request),
        .occupied         (original_out.occupied),
        .entry_dst        (original_out.entry_dst),
        .source_state     (original_out.source_state),
        .source_producer  (original_producer),
        .source_timer     (original_out.source_timer),
        .candidate_urgent (original_out.candidate_urgent),
        .candidate_five   (original_out.candidate_five)
    );

    fprs_station_mutant108 #(
        .ENTRIES (ENTRIES)
    ) mutant (
        .clk, .reset, .hold,
        .add_broadcast_valid, .add_broadcast_tag, .mul_broadcast_valid, .mul_broadcast_tag,
        .load_broadcast_valid, .load_broadcast_tag,
        .write, .alloc_select, .alloc_multiply, .alloc_dst_valid, .alloc_dst_tag, .alloc_source_tag,
        .alloc_source_state, .alloc_source_producer, .alloc_source_timer,
        .capture_now, .capture_next, .add_grant, .mul_grant, .release_entries,
        .add_pending_next, .mul_pending_next,
        .add_request      (mutant_out.add_request),
        .mul_request      (mutant_out.mul_request),
        .occupied         (mutant_out.occupied),
        .entry_dst        (mutant_out.entry_dst),
        .source_state     (mutant_out.source_state),
        .source_producer  (mutant_producer),
        .source_timer     (mutant_out.source_timer),
        .candidate_urgent (mutant_out.candidate_urgent),
        .candidate_five   (mutant_out.candidate_five)
    );

    // the issue units read the producers, in each copy
    fprs_issue #(.ENTRIES (ENTRIES)) original_issue_add (
        .clk, .reset, .hold, .grant (add_grant), .entry_dst (original_out.entry_dst),
        .source_state (original_out.source_state), .source_producer (original_producer),
        .source_timer (original_out.source_timer),
        .inject_valid (original_add.inject_valid), .inject_tag (original_add.inject_tag),
        .read_enable (original_add.read_enable), .read_address (original_add.read_address),
        .release_entries (original_add.release_entries), .released (original_add.released),
        .payload_load (original_add.payload_load), .stage3_valid (original_add.stage3_valid),
        .stage3_pick (original_add.stage3_pick)
    );

    fprs_issue #(.ENTRIES (ENTRIES)) original_issue_mul (
        .clk, .reset, .hold, .grant (mul_grant), .entry_dst (original_out.entry_dst),
        .source_state (original_out.source_state), .source_producer (original_producer),
        .source_timer (original_out.source_timer),
        .inject_valid (original_mul.inject_valid), .inject_tag (original_mul.inject_tag),
        .read_enable (original_mul.read_enable), .read_address (original_mul.read_address),
        .release_entries (original_mul.release_entries), .released (original_mul.released),
        .payload_load (original_mul.payload_load), .stage3_valid (original_mul.stage3_valid),
        .stage3_pick (original_mul.stage3_pick)
    );

    fprs_issue #(.ENTRIES (ENTRIES)) mutant_issue_add (
        .clk, .reset, .hold, .grant (add_grant), .entry_dst (mutant_out.entry_dst),
        .source_state (mutant_out.source_state), .source_producer (mutant_producer),
        .source_timer (mutant_out.source_timer),
        .inject_valid (mutant_add.inject_valid), .inject_tag (mutant_add.inject_tag),
        .read_enable (mutant_add.read_enable), .read_address (mutant_add.read_address),
        .release_entries (mutant_add.release_entries), .released (mutant_add.released),
        .payload_load (mutant_add.payload_load), .stage3_valid (mutant_add.stage3_valid),
        .stage3_pick (mutant_add.stage3_pick)
    );

    fprs_issue #(.ENTRIES (ENTRIES)) mutant_issue_mul (
        .clk, .reset, .hold, .grant (mul_grant), .entry_dst (mutant_out.entry_dst),
        .source_state (mutant_out.source_state), .source_producer (mutant_producer),
        .source_timer (mutant_out.source_timer),
        .inject_valid (mutant_mul.inject_valid), .inject_tag (mutant_mul.inject_tag),
        .read_enable (mutant_mul.read_enable), .read_address (mutant_mul.read_address),
        .release_entries (mutant_mul.release_entries), .released (mutant_mul.released),
        .payload_load (mutant_mul.payload_load), .stage3_valid (mutant_mul.stage3_valid),
        .stage3_pick (mutant_mul.stage3_pick)
    );

    // registers of the two copies
    logic parked;
    logic same_entries;
    logic same_sources;
    logic same_producers;
    logic same_issue;

    assign parked = original.state_q[SOURCE] != WAITING
        && (original.state_q[SOURCE] == IN_PAYLOAD || !original.valid_q[ENTRY]
            || (original.granted_q[ENTRY] && !original_issue_add.grant_q[ENTRY] && !original_issue_mul.grant_q[ENTRY]));

    assign same_entries = original.valid_q == mutant.valid_q && original.granted_q == mutant.granted_q
        && original.multiply_q == mutant.multiply_q && original.add_base_q == mutant.add_base_q
        && original.mul_base_q == mutant.mul_base_q && original.dst_q == mutant.dst_q;

    assign same_sources = original.tag_q == mutant.tag_q && original.state_q == mutant.state_q
        && original.timer_q == mutant.timer_q && original.ready_q == mutant.ready_q;

    assign same_producers = ((original.producer_q ^ mutant.producer_q) & OTHER_SOURCES) == '0
        && (parked || original.producer_q[SOURCE] == mutant.producer_q[SOURCE]);

    assign same_issue = original_issue_add.grant_q == mutant_issue_add.grant_q
        && original_issue_add.stage2_valid_q == mutant_issue_add.stage2_valid_q
        && original_issue_add.stage2_address_q == mutant_issue_add.stage2_address_q
        && original_issue_add.stage2_pick_q == mutant_issue_add.stage2_pick_q
        && original_issue_add.stage3_valid_q == mutant_issue_add.stage3_valid_q
        && original_issue_add.stage3_pick_q == mutant_issue_add.stage3_pick_q
        && original_issue_mul.grant_q == mutant_issue_mul.grant_q
        && original_issue_mul.stage2_valid_q == mutant_issue_mul.stage2_valid_q
        && original_issue_mul.stage2_address_q == mutant_issue_mul.stage2_address_q
        && original_issue_mul.stage2_pick_q == mutant_issue_mul.stage2_pick_q
        && original_issue_mul.stage3_valid_q == mutant_issue_mul.stage3_valid_q
        && original_issue_mul.stage3_pick_q == mutant_issue_mul.stage3_pick_q;

    logic woken_or_late;
    logic match;

    assign woken_or_late = original.state_q[SOURCE] == WOKEN || original.state_q[SOURCE] == LATE;
    assign match = (add_broadcast_valid && add_broadcast_tag == original.tag_q[SOURCE])
        || (mul_broadcast_valid && mul_broadcast_tag == original.tag_q[SOURCE])
        || (load_broadcast_valid && load_broadcast_tag == original.tag_q[SOURCE]);

    // entry 36 is granted only while it requests, and no broadcast of its tag reaches a woken
    // or late source of an allocated entry that is not granted, which the grants and
    // rebroadcast tasks show for the whole block under the rename contract
    always_comb begin
        assume (!(add_grant[ENTRY] && !original_out.add_request[ENTRY]));
        assume (!(mul_grant[ENTRY] && !original_out.mul_request[ENTRY]));
`ifndef NO_REBROADCAST_LIMIT
        assume (!(!hold && match && woken_or_late && original.valid_q[ENTRY] && !original.granted_q[ENTRY]));
`endif
    end

    always_comb begin
        assert (same_entries);
        assert (same_sources);
        assert (same_producers);
        assert (same_issue);
        assert (original_out == mutant_out);
        assert (((original_producer ^ mutant_producer) & OTHER_SOURCES) == '0);
        assert (parked || original_producer[SOURCE] == mutant_producer[SOURCE]);
        assert (original_add == mutant_add);
        assert (original_mul == mutant_mul);
    end

endmodule
