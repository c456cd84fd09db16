module mutant109_station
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
    input  logic                  mul_pending_next,
    input  logic                  other_mul_valid,
    input  logic [1:0][1:0]       other_state,
    input  logic [1:0][1:0]       other_producer,
    input  logic [1:0][2:0]       other_timer
);

    localparam int ENTRIES = 64;

    typedef struct packed {
        logic [ENTRIES-1:0]          add_request;
        logic [ENTRIES-1:0]          mul_request;
        logic [ENTRIES-1:0]          occupied;
        logic [ENTRIES-1:0][7:0]     entry_dst;
        logic [2*ENTRIES-1:0]        candidate_urgent;
        logic [2*ENTRIES-1:0]        candidate_five;
    } outputs_t;

    outputs_t                  original_out;
    outputs_t                  copy_out;
    logic [2*ENTRIES-1:0][1:0] original_state, copy_state, original_producer, copy_producer;
    logic [2*ENTRIES-1:0][2:0] original_timer, copy_timer;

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
        .source_state     (original_state),
        .source_producer  (original_producer),
        .source_timer     (original_timer),
        .candidate_urgent (original_out.candidate_urgent),
        .candidate_five   (original_out.candidate_five)
    );

    // entries written since the last reset
    logic [ENTRIES-1:0] written_q = '0;

    always_ff @(posedge clk)
        written_q <= reset ? '0 : written_q | (alloc_select & {ENTRIES{write}});

    // the copy sees another multiply broadcast valid while no entry has been written since
    // the last reset and none is written now, and other new-entry states in a cycle
    // without a write
    logic                  copy_mul_valid;
    logic [1:0][1:0]       copy_alloc_state, copy_alloc_producer;
    logic [1:0][2:0]       copy_alloc_timer;

    assign copy_mul_valid = (written_q == '0 && !write) ? other_mul_valid : mul_broadcast_valid;
    assign copy_alloc_state = write ? alloc_source_state : other_state;
    assign copy_alloc_producer = write ? alloc_source_producer : other_producer;
    assign copy_alloc_timer = write ? alloc_source_timer : other_timer;

    fprs_station #(
        .ENTRIES (ENTRIES)
    ) copy (
        .clk, .reset, .hold,
        .add_broadcast_valid, .add_broadcast_tag, .mul_broadcast_valid (copy_mul_valid), .mul_broadcast_tag,
        .load_broadcast_valid, .load_broadcast_tag,
        .write, .alloc_select, .alloc_multiply, .alloc_dst_valid, .alloc_dst_tag, .alloc_source_tag,
        .alloc_source_state    (copy_alloc_state),
        .alloc_source_producer (copy_alloc_producer),
        .alloc_source_timer    (copy_alloc_timer),
        .capture_now, .capture_next, .add_grant, .mul_grant, .release_entries,
        .add_pending_next, .mul_pending_next,
        .add_request      (copy_out.add_request),
        .mul_request      (copy_out.mul_request),
        .occupied         (copy_out.occupied),
        .entry_dst        (copy_out.entry_dst),
        .source_state     (copy_state),
        .source_producer  (copy_producer),
        .source_timer     (copy_timer),
        .candidate_urgent (copy_out.candidate_urgent),
        .candidate_five   (copy_out.candidate_five)
    );

    // the source fields of an entry not written since the last reset may differ
    always_comb begin
        assert (copy_out == original_out);
        for (int i = 0; i < 2*ENTRIES; i++)
`ifdef NO_WRITTEN_EXCEPTION
            assert ({copy_state[i], copy_producer[i], copy_timer[i]}
                    == {original_state[i], original_producer[i], original_timer[i]});
`else
            assert ({copy_state[i], copy_producer[i], copy_timer[i]}
                    == {original_state[i], original_producer[i], original_timer[i]} || !written_q[i/2]);
`endif
    end

    // induction invariants
    always_comb begin
        for (int e = 0; e < ENTRIES; e++) begin
            assert (!original.valid_q[e] || written_q[e]);
            assert (!(original.add_base_q[e] || original.mul_base_q[e]) || original.valid_q[e]);
        end
        for (int i = 0; i < 2*ENTRIES; i++)
            assert (copy.ready_q[i] == original.ready_q[i] || !written_q[i/2]);
    end

endmodule
