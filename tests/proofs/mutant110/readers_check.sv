module mutant110_readers
    import fprs_pkg::*;
(
    input  logic        disp_valid,
    input  logic [7:0]  disp_opcode,
    input  logic        disp_dst_valid,
    input  logic [6:0]  disp_dst_tag,
    input  logic [6:0]  disp_src1_tag,
    input  logic [6:0]  disp_src2_tag,
    input  logic        disp_src1_ready,
    input  logic        disp_src2_ready,
    input  logic [81:0] disp_src1_data,
    input  logic [81:0] disp_src2_data,
    input  logic [1:0]  disp_pc,
    input  logic [1:0]  disp_rc,
    input  logic        add_res_valid,
    input  logic [6:0]  add_res_tag,
    input  logic [81:0] add_res_data,
    input  logic        mul_res_valid,
    input  logic [6:0]  mul_res_tag,
    input  logic [81:0] mul_res_data,
    input  logic        ld_wake_valid,
    input  logic [6:0]  ld_wake_tag,
    input  logic        ld_valid,
    input  logic [6:0]  ld_tag,
    input  logic [81:0] ld_data,
    input  logic        s_axi_awvalid,
    input  logic [11:0] s_axi_awaddr,
    input  logic [2:0]  s_axi_awprot,
    input  logic        s_axi_wvalid,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    input  logic        s_axi_bready,
    input  logic        s_axi_arvalid,
    input  logic [11:0] s_axi_araddr,
    input  logic [2:0]  s_axi_arprot,
    input  logic        s_axi_rready,
    input  logic        clk,
    input  logic        axi_clk_en,
    input  logic        rst_n,
    input  logic        axi_rst_n,
    input  logic        scan_en,
    input  logic [15:0] scan_in,
    input  logic [2:0]  any_timer
);

    localparam int ENTRIES = 64;
`ifdef ENTRY_ZERO
    // entry 0 is written first, so that the bad variant's counterexample is short
    localparam int ENTRY = 0;
    localparam int SOURCE = 1;
`else
    localparam int ENTRY = 53;
    localparam int SOURCE = 107;
`endif

    logic        disp_ready;
    logic        add_iss_valid;
    logic [7:0]  add_iss_opcode;
    logic        add_iss_dst_valid;
    logic [6:0]  add_iss_dst_tag;
    logic [1:0]  add_iss_pc;
    logic [1:0]  add_iss_rc;
    logic [81:0] add_iss_src1_data;
    logic [81:0] add_iss_src2_data;
    logic [2:0]  add_iss_src1_class;
    logic [2:0]  add_iss_src2_class;
    logic [3:0]  add_iss_latency;
    logic        mul_iss_valid;
    logic [7:0]  mul_iss_opcode;
    logic        mul_iss_dst_valid;
    logic [6:0]  mul_iss_dst_tag;
    logic [1:0]  mul_iss_pc;
    logic [1:0]  mul_iss_rc;
    logic [81:0] mul_iss_src1_data;
    logic [81:0] mul_iss_src2_data;
    logic [2:0]  mul_iss_src1_class;
    logic [2:0]  mul_iss_src2_class;
    logic [3:0]  mul_iss_latency;
    logic        pipe_hold;
    logic        ld_hold;
    logic        s_axi_awready;
    logic        s_axi_wready;
    logic        s_axi_bvalid;
    logic [1:0]  s_axi_bresp;
    logic        s_axi_arready;
    logic        s_axi_rvalid;
    logic [31:0] s_axi_rdata;
    logic [1:0]  s_axi_rresp;
    logic [15:0] scan_out;

    fprs dut (.*);

    // readers of the timers, fed with the timer of the source replaced while it waits
    logic                      replaced;
    logic [2*ENTRIES-1:0][2:0] timer;

`ifdef WOKEN_EXCEPTION
    assign replaced = dut.source_state[SOURCE] == WOKEN;
`else
    assign replaced = dut.source_state[SOURCE] == WAITING;
`endif

    always_comb begin
        timer = dut.source_timer;
        if (replaced)
            timer[SOURCE] = any_timer;
    end

    logic                   add_inject_valid, mul_inject_valid;
    logic [6:0]             add_inject_tag, mul_inject_tag;
    logic                   add_read_enable, mul_read_enable;
    logic [5:0]             add_read_address, mul_read_address;
    logic [ENTRIES-1:0]     add_release, mul_release;
    logic                   add_released, mul_released;
    logic                   add_payload_load, mul_payload_load;
    logic                   add_stage3_valid, mul_stage3_valid;
    logic [1:0][PICKS-1:0]  add_stage3_pick, mul_stage3_pick;

    fprs_issue #(
        .ENTRIES (ENTRIES)
    ) shadow_add (
        .clk             (clk),
        .reset           (dut.core_reset),
        .hold            (dut.hold),
        .grant           (dut.add_grant),
        .entry_dst       (dut.entry_dst),
        .source_state    (dut.source_state),
        .source_producer (dut.source_producer),
        .source_timer    (timer),
        .inject_valid    (add_inject_valid),
        .inject_tag      (add_inject_tag),
        .read_enable     (add_read_enable),
        .read_address    (add_read_address),
        .release_entries (add_release),
        .released        (add_released),
        .payload_load    (add_payload_load),
        .stage3_valid    (add_stage3_valid),
        .stage3_pick     (add_stage3_pick)
    );

    fprs_issue #(
        .ENTRIES (ENTRIES)
    ) shadow_mul (
        .clk             (clk),
        .reset           (dut.core_reset),
        .hold            (dut.hold),
        .grant           (dut.mul_grant),
        .entry_dst       (dut.entry_dst),
        .source_state    (dut.source_state),
        .source_producer (dut.source_producer),
        .source_timer    (timer),
        .inject_valid    (mul_inject_valid),
        .inject_tag      (mul_inject_tag),
        .read_enable     (mul_read_enable),
        .read_address    (mul_read_address),
        .release_entries (mul_release),
        .released        (mul_released),
        .payload_load    (mul_payload_load),
        .stage3_valid    (mul_stage3_valid),
        .stage3_pick     (mul_stage3_pick)
    );

    logic same_add;
    logic same_mul;

    assign same_add = dut.u_issue_add.grant_q == shadow_add.grant_q
        && dut.u_issue_add.stage2_valid_q == shadow_add.stage2_valid_q
        && dut.u_issue_add.stage2_address_q == shadow_add.stage2_address_q
        && dut.u_issue_add.stage2_pick_q == shadow_add.stage2_pick_q
        && dut.u_issue_add.stage3_valid_q == shadow_add.stage3_valid_q
        && dut.u_issue_add.stage3_pick_q == shadow_add.stage3_pick_q;

    assign same_mul = dut.u_issue_mul.grant_q == shadow_mul.grant_q
        && dut.u_issue_mul.stage2_valid_q == shadow_mul.stage2_valid_q
        && dut.u_issue_mul.stage2_address_q == shadow_mul.stage2_address_q
        && dut.u_issue_mul.stage2_pick_q == shadow_mul.stage2_pick_q
        && dut.u_issue_mul.stage3_valid_q == shadow_mul.stage3_valid_q
        && dut.u_issue_mul.stage3_pick_q == shadow_mul.stage3_pick_q;

    logic reset_last = 1'b0;

    always_ff @(posedge clk)
        reset_last <= dut.core_reset;

    // the readers never see the replaced timer
    always_comb begin
        issue_registers_agree: assert (same_add && same_mul);
        assert ({add_inject_valid, add_inject_tag, add_read_enable, add_read_address, add_release, add_released,
                 add_payload_load, add_stage3_valid, add_stage3_pick}
                == {dut.add_inject_valid, dut.add_inject_tag, dut.add_read_enable, dut.add_read_address,
                    dut.add_release, dut.add_released, dut.add_payload_load, dut.add_stage3_valid, dut.add_stage3_pick});
        assert ({mul_inject_valid, mul_inject_tag, mul_read_enable, mul_read_address, mul_release, mul_released,
                 mul_payload_load, mul_stage3_valid, mul_stage3_pick}
                == {dut.mul_inject_valid, dut.mul_inject_tag, dut.mul_read_enable, dut.mul_read_address,
                    dut.mul_release, dut.mul_released, dut.mul_payload_load, dut.mul_stage3_valid, dut.mul_stage3_pick});
    end

    // the entry has no waiting source in the cycle after its grant, and a captured source is late
    always_comb begin
        assert (!dut.u_issue_add.grant_q[ENTRY] || (dut.source_state[2*ENTRY] != WAITING && dut.source_state[SOURCE] != WAITING));
        assert (!dut.u_issue_mul.grant_q[ENTRY] || (dut.source_state[2*ENTRY] != WAITING && dut.source_state[SOURCE] != WAITING));
        assert (!dut.capture_now[SOURCE] || dut.source_state[SOURCE] == LATE);
    end

    // induction invariants
    always_comb begin
        assert (!dut.u_station.add_base_q[ENTRY] || dut.u_station.valid_q[ENTRY]);
        assert (!dut.u_station.mul_base_q[ENTRY] || dut.u_station.valid_q[ENTRY]);
        assert (!reset_last || (!dut.u_station.add_base_q[ENTRY] && !dut.u_station.mul_base_q[ENTRY]));
        assert (!dut.u_dispatch.alloc_select_q[ENTRY] || !dut.u_station.valid_q[ENTRY]);
        for (int s = 2*ENTRY; s <= SOURCE; s++)
            assert (!dut.u_station.ready_q[s] || reset_last || dut.capture_now[s]
                    || dut.source_state[s] == WOKEN || dut.source_state[s] == IN_PAYLOAD);
    end

endmodule
