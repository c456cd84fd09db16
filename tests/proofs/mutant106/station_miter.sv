module mutant106_station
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
    localparam int ENTRY = 32;
    localparam int SOURCE = 64;
    localparam logic [2*ENTRIES-1:0][2:0] OTHER_SOURCES = ~((2*3*ENTRIES)'(3'b111) << (3 * SOURCE));

    typedef struct packed {
        logic [ENTRIES-1:0]          add_request;
        logic [ENTRIES-1:0]          mul_request;
        logic [ENTRIES-1:0]          occupied;
        logic [ENTRIES-1:0][7:0]     entry_dst;
        logic [2*ENTRIES-1:0][1:0]   source_state;
        logic [2*ENTRIES-1:0][1:0]   source_producer;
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
    logic [2*ENTRIES-1:0][2:0] original_timer, mutant_timer;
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
        .source_producer  (original_out.source_producer),
        .source_timer     (original_timer),
        .candidate_urgent (original_out.candidate_urgent),
        .candidate_five   (original_out.candidate_five)
    );

    fprs_station_mutant106 #(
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
        .source_producer  (mutant_out.source_producer),
        .source_timer     (mutant_timer),
        .candidate_urgent (mutant_out.candidate_urgent),
        .candidate_five   (mutant_out.candidate_five)
    );

    // the timer's only readers, in each copy
    fprs_issue #(.ENTRIES (ENTRIES)) original_issue_add (
        .clk, .reset, .hold, .grant (add_grant), .entry_dst (original_out.entry_dst),
        .source_state (original_out.source_state), .source_producer (original_out.source_producer),
        .source_timer (original_timer),
        .inject_valid (original_add.inject_valid), .inject_tag (original_add.inject_tag),
        .read_enable (original_add.read_enable), .read_address (original_add.read_address),
        .release_entries (original_add.release_entries), .released (original_add.released),
        .payload_load (original_add.payload_load), .stage3_valid (original_add.stage3_valid),
        .stage3_pick (original_add.stage3_pick)
    );

    fprs_issue #(.ENTRIES (ENTRIES)) original_issue_mul (
        .clk, .reset, .hold, .grant (mul_grant), .entry_dst (original_out.entry_dst),
        .source_state (original_out.source_state), .source_producer (original_out.source_producer),
        .source_timer (original_timer),
        .inject_valid (original_mul.inject_valid), .inject_tag (original_mul.inject_tag),
        .read_enable (original_mul.read_enable), .read_address (original_mul.read_address),
        .release_entries (original_mul.release_entries), .released (original_mul.released),
        .payload_load (original_mul.payload_load), .stage3_valid (original_mul.stage3_valid),
        .stage3_pick (original_mul.stage3_pick)
    );

    fprs_issue #(.ENTRIES (ENTRIES)) mutant_issue_add (
        .clk, .reset, .hold, .grant (add_grant), .entry_dst (mutant_out.entry_dst),
        .source_state (mutant_out.source_state), .source_producer (mutant_out.source_producer),
        .source_timer (mutant_timer),
        .inject_valid (mutant_add.inject_valid), .inject_tag (mutant_add.inject_tag),
        .read_enable (mutant_add.read_enable), .read_address (mutant_add.read_address),
        .release_entries (mutant_add.release_entries), .released (mutant_add.released),
        .payload_load (mutant_add.payload_load), .stage3_valid (mutant_add.stage3_valid),
        .stage3_pick (mutant_add.stage3_pick)
    );

    fprs_issue #(.ENTRIES (ENTRIES)) mutant_issue_mul (
        .clk, .reset, .hold, .grant (mul_grant), .entry_dst (mutant_out.entry_dst),
        .source_state (mutant_out.source_state), .source_producer (mutant_out.source_producer),
        .source_timer (mutant_timer),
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
    logic same_timers;
    logic same_issue;

    assign parked = (!original.valid_q[ENTRY] || original.granted_q[ENTRY])
        && (original.state_q[SOURCE] == LATE || original.state_q[SOURCE] == IN_PAYLOAD);

    assign same_entries = original.valid_q == mutant.valid_q && original.granted_q == mutant.granted_q
        && original.multiply_q == mutant.multiply_q && original.add_base_q == mutant.add_base_q
        && original.mul_base_q == mutant.mul_base_q && original.dst_q == mutant.dst_q;

    assign same_sources = original.tag_q == mutant.tag_q && original.state_q == mutant.state_q
        && original.producer_q == mutant.producer_q && original.ready_q == mutant.ready_q;

    assign same_timers = ((original.timer_q ^ mutant.timer_q) & OTHER_SOURCES) == '0
        && (parked || original.timer_q[SOURCE] == mutant.timer_q[SOURCE]);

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

`ifndef NO_CAPTURE_LIMIT
    // a late source of an allocated entry that is not granted is captured before timer 7,
    // which the late lemma shows for the whole block
    always_comb
        assume (!(original.valid_q[ENTRY] && !original.granted_q[ENTRY]
                  && original.state_q[SOURCE] == LATE && original.timer_q[SOURCE] == 3'd7));
`endif

    always_comb begin
        assert (same_entries);
        assert (same_sources);
        assert (same_timers);
        assert (same_issue);
        assert (original_out == mutant_out);
        assert (((original_timer ^ mutant_timer) & OTHER_SOURCES) == '0);
        assert (parked || original_timer[SOURCE] == mutant_timer[SOURCE]);
        assert (original_add == mutant_add);
        assert (original_mul == mutant_mul);
    end

endmodule
