module fprs_bypass
    import fprs_pkg::*;
(
    input  logic                             clk,
    input  logic                             reset,
    input  logic                             hold,
    input  logic                             quiet,

    // result and load ports
    input  logic                             add_res_valid,
    input  logic [6:0]                       add_res_tag,
    input  logic [81:0]                      add_res_data,
    input  logic                             mul_res_valid,
    input  logic [6:0]                       mul_res_tag,
    input  logic [81:0]                      mul_res_data,
    input  logic                             ld_valid,
    input  logic [6:0]                       ld_tag,
    input  logic [81:0]                      ld_data,

    input  logic                             kill_valid,
    input  logic [6:0]                       kill_tag,

    // payload read data and the issue pipelines
    input  logic                             add_payload_load,
    input  logic [63:0]                      add_read_p0,
    input  logic [63:0]                      add_read_p1,
    input  logic [63:0]                      add_read_p2,
    input  logic                             add_stage3_valid,
    input  logic [1:0][PICKS-1:0]            add_stage3_pick,
    input  logic                             mul_payload_load,
    input  logic [63:0]                      mul_read_p0,
    input  logic [63:0]                      mul_read_p1,
    input  logic [63:0]                      mul_read_p2,
    input  logic                             mul_stage3_valid,
    input  logic [1:0][PICKS-1:0]            mul_stage3_pick,

    // window stages for the insertion check and the capture write
    output logic [WINDOW_STAGES-1:0]         window_valid,
    output logic [WINDOW_STAGES-1:0][6:0]    window_tag,
    output logic [WINDOW_STAGES-1:0][81:0]   window_operand,

    // operand ports
    output logic                             add_iss_valid,
    output logic [7:0]                       add_iss_opcode,
    output logic                             add_iss_dst_valid,
    output logic [6:0]                       add_iss_dst_tag,
    output logic [1:0]                       add_iss_pc,
    output logic [1:0]                       add_iss_rc,
    output logic [81:0]                      add_iss_src1_data,
    output logic [81:0]                      add_iss_src2_data,
    output logic [2:0]                       add_iss_src1_class,
    output logic [2:0]                       add_iss_src2_class,
    output logic                             mul_iss_valid,
    output logic [7:0]                       mul_iss_opcode,
    output logic                             mul_iss_dst_valid,
    output logic [6:0]                       mul_iss_dst_tag,
    output logic [1:0]                       mul_iss_pc,
    output logic [1:0]                       mul_iss_rc,
    output logic [81:0]                      mul_iss_src1_data,
    output logic [81:0]                      mul_iss_src2_data,
    output logic [2:0]                       mul_iss_src1_class,
    output logic [2:0]                       mul_iss_src2_class
);

    // result input registers, age 0
    logic [81:0] add_res_q;
    logic [6:0]  add_res_tag_q;
    logic        add_res_valid_q;
    logic [81:0] mul_res_q;
    logic [6:0]  mul_res_tag_q;
    logic        mul_res_valid_q;

    // history, ages 1 to 3
    logic [81:0] add_hist1_q;
    logic [81:0] add_hist2_q;
    logic [81:0] add_hist3_q;
    logic [81:0] mul_hist1_q;
    logic [81:0] mul_hist2_q;
    logic [81:0] mul_hist3_q;
    logic [3:1][6:0] add_hist_tag_q;
    logic [3:1]      add_hist_valid_q;
    logic [3:1][6:0] mul_hist_tag_q;
    logic [3:1]      mul_hist_valid_q;

    // load register
    logic [81:0] ld_data_q;
    logic [6:0]  ld_tag_q;
    logic        ld_valid_q;

    // payload data registers
    logic [81:0] add_pay1_q;
    logic [81:0] add_pay2_q;
    logic [19:0] add_pay_control_q;
    logic [81:0] mul_pay1_q;
    logic [81:0] mul_pay2_q;
    logic [19:0] mul_pay_control_q;

    // operand output registers
    logic [81:0] add_opnd1_q;
    logic [81:0] add_opnd2_q;
    logic [2:0]  add_class1_q;
    logic [2:0]  add_class2_q;
    logic [19:0] add_control_q;
    logic        add_valid_q;
    logic [81:0] mul_opnd1_q;
    logic [81:0] mul_opnd2_q;
    logic [2:0]  mul_class1_q;
    logic [2:0]  mul_class2_q;
    logic [19:0] mul_control_q;
    logic        mul_valid_q;

    logic [3:0][81:0] crossbar;
    logic [3:0][2:0]  crossbar_class;
    logic [3:0][PICKS-1:0] crossbar_pick;
    logic [3:0][81:0] crossbar_payload;

    // result and load inputs
    // the valid bits of the window stages are their insertion-valid bits. The input
    // registers take no clear, because under the rename contract no port presents the
    // destination held in the dispatch register.
    always_ff @(posedge clk) begin
        if (reset) begin
            add_res_valid_q <= 1'b0;
            mul_res_valid_q <= 1'b0;
            ld_valid_q <= 1'b0;
        end else if (!hold) begin
            add_res_valid_q <= add_res_valid & ~quiet;
            mul_res_valid_q <= mul_res_valid & ~quiet;
            ld_valid_q <= ld_valid & ~quiet;
        end
    end

    always_ff @(posedge clk) begin
        if (!hold) begin
            add_res_q <= add_res_data;
            add_res_tag_q <= add_res_tag;
            mul_res_q <= mul_res_data;
            mul_res_tag_q <= mul_res_tag;
            ld_data_q <= ld_data;
            ld_tag_q <= ld_tag;
        end
    end

    // history
    always_ff @(posedge clk) begin
        if (!hold) begin
            add_hist1_q <= add_res_q;
            add_hist2_q <= add_hist1_q;
            add_hist3_q <= add_hist2_q;
            mul_hist1_q <= mul_res_q;
            mul_hist2_q <= mul_hist1_q;
            mul_hist3_q <= mul_hist2_q;
            add_hist_tag_q <= {add_hist_tag_q[2:1], add_res_tag_q};
            mul_hist_tag_q <= {mul_hist_tag_q[2:1], mul_res_tag_q};
        end
    end

    for (genvar k = 1; k <= 3; k++) begin : g_history_valid
        logic [6:0] add_tag_next;
        logic [6:0] mul_tag_next;
        logic       add_valid_next;
        logic       mul_valid_next;

        if (k == 1) begin : g_first
            assign add_tag_next = add_res_tag_q;
            assign mul_tag_next = mul_res_tag_q;
            assign add_valid_next = add_res_valid_q;
            assign mul_valid_next = mul_res_valid_q;
        end else begin : g_next
            assign add_tag_next = add_hist_tag_q[k-1];
            assign mul_tag_next = mul_hist_tag_q[k-1];
            assign add_valid_next = add_hist_valid_q[k-1];
            assign mul_valid_next = mul_hist_valid_q[k-1];
        end

        always_ff @(posedge clk) begin
            if (reset) begin
                add_hist_valid_q[k] <= 1'b0;
                mul_hist_valid_q[k] <= 1'b0;
            end else if (!hold) begin
                add_hist_valid_q[k] <= add_valid_next & ~(kill_valid & (kill_tag == add_tag_next));
                mul_hist_valid_q[k] <= mul_valid_next & ~(kill_valid & (kill_tag == mul_tag_next));
            end
        end
    end

    assign window_operand = {ld_data_q, mul_hist3_q, mul_hist2_q, mul_hist1_q, mul_res_q,
                             add_hist3_q, add_hist2_q, add_hist1_q, add_res_q};
    assign window_tag = {ld_tag_q, mul_hist_tag_q, mul_res_tag_q, add_hist_tag_q, add_res_tag_q};
    assign window_valid = {ld_valid_q, mul_hist_valid_q, mul_res_valid_q, add_hist_valid_q, add_res_valid_q};

    // payload data registers, S+2
    always_ff @(posedge clk) begin
        if (add_payload_load) begin
            add_pay1_q <= {add_read_p2[17:0], add_read_p0};
            add_pay2_q <= {add_read_p2[35:18], add_read_p1};
            add_pay_control_q <= add_read_p2[63:44];
        end
    end

    always_ff @(posedge clk) begin
        if (mul_payload_load) begin
            mul_pay1_q <= {mul_read_p2[17:0], mul_read_p0};
            mul_pay2_q <= {mul_read_p2[35:18], mul_read_p1};
            mul_pay_control_q <= mul_read_p2[63:44];
        end
    end

    // crossbar and class, S+3
    assign crossbar_pick = {mul_stage3_pick, add_stage3_pick};
    assign crossbar_payload = {mul_pay2_q, mul_pay1_q, add_pay2_q, add_pay1_q};

    for (genvar port = 0; port < 4; port++) begin : g_crossbar
        always_comb begin
            crossbar[port] = {82{crossbar_pick[port][PICK_PAYLOAD]}} & crossbar_payload[port];
            for (int k = 0; k < WINDOW_STAGES; k++)
                crossbar[port] = crossbar[port] | ({82{crossbar_pick[port][PICK_WINDOW + k]}} & window_operand[k]);
        end

        fprs_class u_class (
            .operand       (crossbar[port]),
            .operand_class (crossbar_class[port])
        );
    end

    // operand output registers, S+4
    always_ff @(posedge clk) begin
        if (reset) begin
            add_valid_q <= 1'b0;
            mul_valid_q <= 1'b0;
        end else if (!hold) begin
            add_valid_q <= add_stage3_valid;
            mul_valid_q <= mul_stage3_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            add_opnd1_q <= '0;
            add_opnd2_q <= '0;
            add_class1_q <= '0;
            add_class2_q <= '0;
            add_control_q <= '0;
        end else if (!hold && add_stage3_valid) begin
            add_opnd1_q <= crossbar[0];
            add_opnd2_q <= crossbar[1];
            add_class1_q <= crossbar_class[0];
            add_class2_q <= crossbar_class[1];
            add_control_q <= add_pay_control_q;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            mul_opnd1_q <= '0;
            mul_opnd2_q <= '0;
            mul_class1_q <= '0;
            mul_class2_q <= '0;
            mul_control_q <= '0;
        end else if (!hold && mul_stage3_valid) begin
            mul_opnd1_q <= crossbar[2];
            mul_opnd2_q <= crossbar[3];
            mul_class1_q <= crossbar_class[2];
            mul_class2_q <= crossbar_class[3];
            mul_control_q <= mul_pay_control_q;
        end
    end

    assign add_iss_valid = add_valid_q;
    assign add_iss_opcode = add_control_q[19:12];
    assign add_iss_dst_valid = add_control_q[11];
    assign add_iss_dst_tag = add_control_q[10:4];
    assign add_iss_pc = add_control_q[3:2];
    assign add_iss_rc = add_control_q[1:0];
    assign add_iss_src1_data = add_opnd1_q;
    assign add_iss_src2_data = add_opnd2_q;
    assign add_iss_src1_class = add_class1_q;
    assign add_iss_src2_class = add_class2_q;

    assign mul_iss_valid = mul_valid_q;
    assign mul_iss_opcode = mul_control_q[19:12];
    assign mul_iss_dst_valid = mul_control_q[11];
    assign mul_iss_dst_tag = mul_control_q[10:4];
    assign mul_iss_pc = mul_control_q[3:2];
    assign mul_iss_rc = mul_control_q[1:0];
    assign mul_iss_src1_data = mul_opnd1_q;
    assign mul_iss_src2_data = mul_opnd2_q;
    assign mul_iss_src1_class = mul_class1_q;
    assign mul_iss_src2_class = mul_class2_q;

endmodule
