module mutant109_dispatch
    import fprs_pkg::*;
(
    input  logic                                 clk,
    input  logic                                 reset,
    input  logic                                 hold,
    input  logic                                 hold_next,
    input  logic                                 capture_valid,
    input  logic                                 capture_valid_next,
    input  logic                                 run_next,
    input  logic                                 disp_valid,
    input  logic [7:0]                           disp_opcode,
    input  logic                                 disp_dst_valid,
    input  logic [6:0]                           disp_dst_tag,
    input  logic [6:0]                           disp_src1_tag,
    input  logic [6:0]                           disp_src2_tag,
    input  logic                                 disp_src1_ready,
    input  logic                                 disp_src2_ready,
    input  logic [81:0]                          disp_src1_data,
    input  logic [81:0]                          disp_src2_data,
    input  logic [1:0]                           disp_pc,
    input  logic [1:0]                           disp_rc,
    input  logic [63:0]                          occupied,
    input  logic [63:0]                          release_entries,
    input  logic                                 add_released,
    input  logic                                 mul_released,
    input  logic [WINDOW_STAGES-1:0]             window_valid,
    input  logic [WINDOW_STAGES-1:0][6:0]        window_tag,
    input  logic [WINDOW_STAGES-1:0][81:0]       window_operand,
    input  logic [BROADCAST_STAGES-1:0]          broadcast_valid,
    input  logic [BROADCAST_STAGES-1:0][6:0]     broadcast_tag,
    input  logic [BROADCAST_STAGES-1:0]          other_broadcast_valid
);

    typedef struct packed {
        logic            disp_ready;
        logic            write;
        logic [63:0]     alloc_select;
        logic [5:0]      alloc_address;
        logic            alloc_multiply;
        logic            alloc_dst_valid;
        logic [6:0]      alloc_dst_tag;
        logic [1:0][6:0] alloc_source_tag;
        logic [1:0]      alloc_late;
        logic [63:0]     row_p0;
        logic [63:0]     row_p1;
        logic [63:0]     row_p2;
        logic            kill_valid;
        logic [6:0]      kill_tag;
        logic [6:0]      occupancy;
        logic            holding;
        logic            accept;
        logic            stall;
    } outputs_t;

    typedef struct packed {
        logic [1:0][1:0] state;
        logic [1:0][1:0] producer;
        logic [1:0][2:0] timer;
    } sources_t;

    outputs_t original_out, copy_out;
    sources_t original_sources, copy_sources;

    fprs_dispatch #(
        .ENTRIES (64)
    ) original (
        .clk, .reset, .hold, .hold_next, .capture_valid, .capture_valid_next, .run_next,
        .disp_valid, .disp_opcode, .disp_dst_valid, .disp_dst_tag, .disp_src1_tag, .disp_src2_tag,
        .disp_src1_ready, .disp_src2_ready, .disp_src1_data, .disp_src2_data, .disp_pc, .disp_rc,
        .occupied, .release_entries, .add_released, .mul_released,
        .window_valid, .window_tag, .window_operand, .broadcast_valid, .broadcast_tag,
        .disp_ready            (original_out.disp_ready),
        .write                 (original_out.write),
        .alloc_select          (original_out.alloc_select),
        .alloc_address         (original_out.alloc_address),
        .alloc_multiply        (original_out.alloc_multiply),
        .alloc_dst_valid       (original_out.alloc_dst_valid),
        .alloc_dst_tag         (original_out.alloc_dst_tag),
        .alloc_source_tag      (original_out.alloc_source_tag),
        .alloc_source_state    (original_sources.state),
        .alloc_source_producer (original_sources.producer),
        .alloc_source_timer    (original_sources.timer),
        .alloc_late            (original_out.alloc_late),
        .row_p0                (original_out.row_p0),
        .row_p1                (original_out.row_p1),
        .row_p2                (original_out.row_p2),
        .kill_valid            (original_out.kill_valid),
        .kill_tag              (original_out.kill_tag),
        .occupancy             (original_out.occupancy),
        .holding               (original_out.holding),
        .accept                (original_out.accept),
        .stall                 (original_out.stall)
    );

    // the copy sees other broadcast valid bits while the dispatch register is empty
    logic [BROADCAST_STAGES-1:0] copy_broadcast_valid;

    assign copy_broadcast_valid = original_out.holding ? broadcast_valid : other_broadcast_valid;

    fprs_dispatch #(
        .ENTRIES (64)
    ) copy (
        .clk, .reset, .hold, .hold_next, .capture_valid, .capture_valid_next, .run_next,
        .disp_valid, .disp_opcode, .disp_dst_valid, .disp_dst_tag, .disp_src1_tag, .disp_src2_tag,
        .disp_src1_ready, .disp_src2_ready, .disp_src1_data, .disp_src2_data, .disp_pc, .disp_rc,
        .occupied, .release_entries, .add_released, .mul_released,
        .window_valid, .window_tag, .window_operand, .broadcast_valid (copy_broadcast_valid), .broadcast_tag,
        .disp_ready            (copy_out.disp_ready),
        .write                 (copy_out.write),
        .alloc_select          (copy_out.alloc_select),
        .alloc_address         (copy_out.alloc_address),
        .alloc_multiply        (copy_out.alloc_multiply),
        .alloc_dst_valid       (copy_out.alloc_dst_valid),
        .alloc_dst_tag         (copy_out.alloc_dst_tag),
        .alloc_source_tag      (copy_out.alloc_source_tag),
        .alloc_source_state    (copy_sources.state),
        .alloc_source_producer (copy_sources.producer),
        .alloc_source_timer    (copy_sources.timer),
        .alloc_late            (copy_out.alloc_late),
        .row_p0                (copy_out.row_p0),
        .row_p1                (copy_out.row_p1),
        .row_p2                (copy_out.row_p2),
        .kill_valid            (copy_out.kill_valid),
        .kill_tag              (copy_out.kill_tag),
        .occupancy             (copy_out.occupancy),
        .holding               (copy_out.holding),
        .accept                (copy_out.accept),
        .stall                 (copy_out.stall)
    );

    // the source states of the new entry are read only when it is written
    always_comb begin
        assert (copy_out == original_out);
        assert (copy_sources == original_sources || !original_out.write);
    end

endmodule
