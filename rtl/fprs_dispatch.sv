module fprs_dispatch
    import fprs_pkg::*;
#(
    parameter int ENTRIES = 48
) (
    input  logic                                 clk,
    input  logic                                 reset,
    input  logic                                 hold,
    input  logic                                 hold_next,
    input  logic                                 capture_valid,
    input  logic                                 capture_valid_next,
    input  logic                                 run_next,

    // dispatch port
    input  logic                                 disp_valid,
    output logic                                 disp_ready,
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

    // station occupancy
    input  logic [ENTRIES-1:0]                   occupied,
    input  logic [ENTRIES-1:0]                   release_entries,
    input  logic                                 add_released,
    input  logic                                 mul_released,

    // window and broadcast stages
    input  logic [WINDOW_STAGES-1:0]             window_valid,
    input  logic [WINDOW_STAGES-1:0][6:0]        window_tag,
    input  logic [WINDOW_STAGES-1:0][81:0]       window_operand,
    input  logic [BROADCAST_STAGES-1:0]          broadcast_valid,
    input  logic [BROADCAST_STAGES-1:0][6:0]     broadcast_tag,

    // entry write
    output logic                                 write,
    output logic [ENTRIES-1:0]                   alloc_select,
    output logic [5:0]                           alloc_address,
    output logic                                 alloc_multiply,
    output logic                                 alloc_dst_valid,
    output logic [6:0]                           alloc_dst_tag,
    output logic [1:0][6:0]                      alloc_source_tag,
    output logic [1:0][1:0]                      alloc_source_state,
    output logic [1:0][1:0]                      alloc_source_producer,
    output logic [1:0][2:0]                      alloc_source_timer,
    output logic [1:0]                           alloc_late,
    output logic [63:0]                          row_p0,
    output logic [63:0]                          row_p1,
    output logic [63:0]                          row_p2,

    output logic                                 kill_valid,
    output logic [6:0]                           kill_tag,

    output logic [6:0]                           occupancy,
    output logic                                 holding,
    output logic                                 accept,
    output logic                                 stall
);

    // port registers, loaded in every cycle
    logic                 port_valid_q;
    logic [7:0]           port_opcode_q;
    logic                 port_dst_valid_q;
    logic [6:0]           port_dst_tag_q;
    logic [1:0][6:0]      port_source_tag_q;
    logic [1:0]           port_source_ready_q;
    logic [1:0][81:0]     port_source_data_q;
    logic [1:0]           port_pc_q;
    logic [1:0]           port_rc_q;

    // micro-op kept from the previous cycle
    logic                 kept_valid_q;
    logic [7:0]           kept_opcode_q;
    logic                 kept_dst_valid_q;
    logic [6:0]           kept_dst_tag_q;
    logic [1:0][6:0]      kept_source_tag_q;
    logic [1:0]           kept_source_ready_q;
    logic [1:0][81:0]     kept_source_data_q;
    logic [1:0]           kept_pc_q;
    logic [1:0]           kept_rc_q;

    logic                 disp_ready_q;
    logic                 ready_last_q;
    logic [ENTRIES-1:0]   alloc_select_q;
    logic [5:0]           alloc_address_q;
    logic                 any_free_q;
    logic [6:0]           occupancy_q;

    // dispatch register
    logic                 accepted;
    logic [7:0]           opcode;
    logic                 dst_valid;
    logic [6:0]           dst_tag;
    logic [1:0][6:0]      source_tag;
    logic [1:0]           source_ready;
    logic [1:0][81:0]     source_data;
    logic [1:0]           pc;
    logic [1:0]           rc;

    logic [1:0]           window_any;
    logic [1:0][81:0]     operand;
    logic                 holding_next;
    logic [ENTRIES-1:0]   free_next;
    logic [ENTRIES-1:0]   lowest_free;
    logic [5:0]           lowest_address;
    logic                 any_free_next;

    function automatic logic [WINDOW_STAGES-1:0] first_stage(input logic [WINDOW_STAGES-1:0] vector);
        logic [WINDOW_STAGES-1:0] below;
        below = vector << 1;
        for (int shift = 1; shift < WINDOW_STAGES; shift = shift * 2)
            below = below | (below << shift);
        return vector & ~below;
    endfunction

    function automatic logic [ENTRIES-1:0] first_entry(input logic [ENTRIES-1:0] vector);
        logic [ENTRIES-1:0] below;
        below = vector << 1;
        for (int shift = 1; shift < ENTRIES; shift = shift * 2)
            below = below | (below << shift);
        return vector & ~below;
    endfunction

    always_ff @(posedge clk) begin
        port_valid_q <= disp_valid;
        port_opcode_q <= disp_opcode;
        port_dst_valid_q <= disp_dst_valid;
        port_dst_tag_q <= disp_dst_tag;
        port_source_tag_q <= {disp_src2_tag, disp_src1_tag};
        port_source_ready_q <= {disp_src2_ready, disp_src1_ready};
        port_source_data_q <= {disp_src2_data, disp_src1_data};
        port_pc_q <= disp_pc;
        port_rc_q <= disp_rc;
    end

    // the port registers take the pins in every cycle. The dispatch register is the port
    // register in the cycle after an accept and the kept copy otherwise.
    assign accepted = port_valid_q & ready_last_q;
    assign holding = accepted | kept_valid_q;
    assign opcode = accepted ? port_opcode_q : kept_opcode_q;
    assign dst_valid = accepted ? port_dst_valid_q : kept_dst_valid_q;
    assign dst_tag = accepted ? port_dst_tag_q : kept_dst_tag_q;
    assign source_tag = accepted ? port_source_tag_q : kept_source_tag_q;
    assign source_ready = accepted ? port_source_ready_q : kept_source_ready_q;
    assign source_data = accepted ? port_source_data_q : kept_source_data_q;
    assign pc = accepted ? port_pc_q : kept_pc_q;
    assign rc = accepted ? port_rc_q : kept_rc_q;

    assign write = holding & ~hold & ~capture_valid & any_free_q;

    // insertion check
    for (genvar s = 0; s < 2; s++) begin : g_source
        logic [WINDOW_STAGES-1:0]    window_hit;
        logic [WINDOW_STAGES-1:0]    window_first;
        logic [BROADCAST_STAGES-1:0] broadcast_hit;
        logic [BROADCAST_STAGES-1:0] broadcast_first;

        for (genvar k = 0; k < WINDOW_STAGES; k++) begin : g_window
            assign window_hit[k] = window_valid[k] & (window_tag[k] == source_tag[s]);
        end

        for (genvar k = 0; k < BROADCAST_STAGES; k++) begin : g_broadcast
            assign broadcast_hit[k] = broadcast_valid[k] & (broadcast_tag[k] == source_tag[s]);
        end

        assign window_first = first_stage(window_hit);
        assign broadcast_first = first_stage(broadcast_hit);
        assign window_any[s] = ~source_ready[s] & |window_hit;

        always_comb begin
            operand[s] = '0;
            for (int k = 0; k < WINDOW_STAGES; k++)
                operand[s] = operand[s] | ({82{window_first[k]}} & window_operand[k]);
            if (!window_any[s])
                operand[s] = source_data[s];
        end

        // state of the source in the new entry
        always_comb begin
            alloc_source_state[s] = WAITING;
            alloc_source_producer[s] = FROM_ADD;
            alloc_source_timer[s] = 3'd0;
            if (source_ready[s] || window_any[s]) begin
                alloc_source_state[s] = IN_PAYLOAD;
            end else begin
                for (int k = BROADCAST_STAGES - 1; k >= 0; k--) begin
                    if (broadcast_first[k]) begin
                        alloc_source_state[s] = (k >= BROADCAST_LOAD) ? LATE : WOKEN;
                        alloc_source_producer[s] = (k >= BROADCAST_LOAD) ? FROM_LOAD : (k >= BROADCAST_MUL) ? FROM_MUL : FROM_ADD;
                        alloc_source_timer[s] = 3'(k % 3 + 1);
                    end
                end
            end
        end

        assign alloc_late[s] = write & ~source_ready[s] & ~window_any[s] & broadcast_first[BROADCAST_LOAD + 2];
    end

    // kept copy
    always_ff @(posedge clk) begin
        if (reset)
            kept_valid_q <= 1'b0;
        else
            kept_valid_q <= holding & ~write;
    end

    always_ff @(posedge clk) begin
        kept_opcode_q <= opcode;
        kept_dst_valid_q <= dst_valid;
        kept_dst_tag_q <= dst_tag;
        kept_source_tag_q <= source_tag;
        kept_pc_q <= pc;
        kept_rc_q <= rc;
        for (int s = 0; s < 2; s++) begin
            kept_source_ready_q[s] <= source_ready[s] | (~hold & window_any[s]);
            kept_source_data_q[s] <= hold ? source_data[s] : operand[s];
        end
    end

    // dispatch ready
    // disp_ready for the next cycle depends on whether this cycle accepts, so disp_valid
    // reaches the ready register through one gate.
    assign accept = disp_valid & disp_ready_q;
    assign stall = disp_valid & ~disp_ready_q;
    assign holding_next = accept | (holding & ~write);
    assign free_next = ~((occupied & ~release_entries) | (alloc_select_q & {ENTRIES{write}}));
    assign any_free_next = |free_next;

    always_ff @(posedge clk) begin
        if (reset) begin
            disp_ready_q <= 1'b0;
            ready_last_q <= 1'b0;
        end else begin
            disp_ready_q <= run_next & ~hold_next & (~holding_next | (~capture_valid_next & any_free_next));
            ready_last_q <= disp_ready_q;
        end
    end

    // free entry pick
    assign lowest_free = first_entry(free_next);

    always_comb begin
        lowest_address = '0;
        for (int e = 0; e < ENTRIES; e++)
            lowest_address = lowest_address | ({6{lowest_free[e]}} & 6'(e));
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            alloc_select_q <= ENTRIES'(1);
            alloc_address_q <= '0;
            any_free_q <= 1'b1;
            occupancy_q <= '0;
        end else begin
            alloc_select_q <= lowest_free;
            alloc_address_q <= lowest_address;
            any_free_q <= any_free_next;
            occupancy_q <= occupancy_q + 7'(write) - 7'(add_released) - 7'(mul_released);
        end
    end

    assign disp_ready = disp_ready_q;
    assign alloc_select = alloc_select_q;
    assign alloc_address = alloc_address_q;
    assign alloc_multiply = opcode[7];
    assign alloc_dst_valid = dst_valid;
    assign alloc_dst_tag = dst_tag;
    assign alloc_source_tag = source_tag;
    assign occupancy = occupancy_q;

    // payload row
    assign row_p0 = operand[0][63:0];
    assign row_p1 = operand[1][63:0];
    assign row_p2 = {opcode, dst_valid, dst_tag, pc, rc, 8'd0, operand[1][81:64], operand[0][81:64]};

    // insertion-valid clear, applied to the stages loaded at the end of this cycle
    assign kill_valid = holding & dst_valid & ~hold;
    assign kill_tag = dst_tag;

    accept_into_empty: assert property (@(posedge clk)
        (reset !== 1'b0) || !accept || !holding || write)
        else $error("micro-op accepted into a full dispatch register");

endmodule
