module mutant110_station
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
    localparam int SOURCE = 107;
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

    outputs_t                  original_out;
    outputs_t                  mutant_out;
    logic [2*ENTRIES-1:0][2:0] original_timer;
    logic [2*ENTRIES-1:0][2:0] mutant_timer;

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

    fprs_station_mutant110 #(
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

    // registers of the two copies
    logic waiting;
    logic same_entries;
    logic same_sources;
    logic same_timers;

    assign waiting = original.state_q[SOURCE] == WAITING;

    assign same_entries = original.valid_q == mutant.valid_q && original.granted_q == mutant.granted_q
        && original.multiply_q == mutant.multiply_q && original.add_base_q == mutant.add_base_q
        && original.mul_base_q == mutant.mul_base_q && original.dst_q == mutant.dst_q;

    assign same_sources = original.tag_q == mutant.tag_q && original.state_q == mutant.state_q
        && original.producer_q == mutant.producer_q && original.ready_q == mutant.ready_q;

`ifdef NO_WAITING_EXCEPTION
    assign same_timers = original.timer_q == mutant.timer_q;
`else
    assign same_timers = ((original.timer_q ^ mutant.timer_q) & OTHER_SOURCES) == '0
        && (waiting || original.timer_q[SOURCE] == mutant.timer_q[SOURCE]);
`endif

    // the capture unit never picks a waiting source, which the readers' proof shows for
    // the whole block.
    always_comb
        assume (!(capture_now[SOURCE] && waiting));

    always_comb begin
        assert (same_entries);
        assert (same_sources);
        timers_agree: assert (same_timers);
        assert (original_out == mutant_out);
        assert (((original_timer ^ mutant_timer) & OTHER_SOURCES) == '0);
        assert (waiting || original_timer[SOURCE] == mutant_timer[SOURCE]);
    end

endmodule
