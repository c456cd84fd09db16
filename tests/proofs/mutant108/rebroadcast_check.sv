module mutant108_rebroadcast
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
    input  logic [6:0]  any_tag
);

    localparam int ENTRIES = 64;
    localparam int ENTRY = 36;
    localparam int SOURCE = 72;
`ifdef SHORT_GAP
    // a rebroadcast 6 cycles on meets a late source, so the bad variant must fail
    localparam logic [2:0] GAP = 3'd6;
`else
    localparam logic [2:0] GAP = 3'd7;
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

    // one tag, chosen freely in the first cycle
    logic       chosen_q = 1'b0;
    logic [6:0] chosen_tag_q;
    logic [6:0] watched;

    always_ff @(posedge clk) begin
        chosen_q <= 1'b1;
        if (!chosen_q)
            chosen_tag_q <= any_tag;
    end

    assign watched = chosen_q ? chosen_tag_q : any_tag;

    // unheld cycles since the last broadcast of the watched tag
    logic       add_hit, mul_hit, load_hit, hit;
    logic       seen_q = 1'b0;
    logic [2:0] since_q;

    assign add_hit = dut.add_broadcast_valid && dut.add_broadcast_tag == watched;
    assign mul_hit = dut.mul_broadcast_valid && dut.mul_broadcast_tag == watched;
    assign load_hit = dut.load_broadcast_valid && dut.load_broadcast_tag == watched;
    assign hit = !dut.hold && (add_hit || mul_hit || load_hit);

    always_ff @(posedge clk) begin
        if (dut.core_reset) begin
            seen_q <= 1'b0;
        end else if (hit) begin
            seen_q <= 1'b1;
            since_q <= 3'd1;
        end else if (!dut.hold && since_q != 3'd7) begin
            since_q <= since_q + 3'd1;
        end
    end

    // rename gives a tag to a new producer only after the old one's result has been
    // presented, so two broadcasts of one tag lie at least 8 unheld cycles apart (7 is
    // taken here), and never two in one cycle
    always_comb begin
        assume (!(dut.hold == 1'b0 && (add_hit + mul_hit + load_hit) > 2'd1));
        assume (!(hit && seen_q && since_q < GAP));
    end

    logic woken_or_late;
    logic parked;

    assign woken_or_late = dut.source_state[SOURCE] == WOKEN || dut.source_state[SOURCE] == LATE;
    assign parked = dut.source_state[SOURCE] != WAITING
        && (dut.source_state[SOURCE] == IN_PAYLOAD || !dut.u_station.valid_q[ENTRY]
            || (dut.u_station.granted_q[ENTRY] && !dut.u_issue_add.grant_q[ENTRY] && !dut.u_issue_mul.grant_q[ENTRY]));

    logic timer_facts;

    assign timer_facts = !(dut.u_station.valid_q[ENTRY] && !dut.u_station.granted_q[ENTRY]
                           && dut.source_state[SOURCE] == LATE && dut.u_station.timer_q[SOURCE] == 3'd7)
        && (dut.source_state[SOURCE] != WOKEN || (dut.u_station.timer_q[SOURCE] >= 3'd1 && dut.u_station.timer_q[SOURCE] <= 3'd3));

    // the timers task proves these facts, so the others may take them
`ifdef TIMERS
    always_comb
        assert (timer_facts);
`else
    always_comb
        assume (timer_facts);
`endif

    // no broadcast reaches a woken or late source of an allocated entry that is not granted,
    // entry 36 is granted only while it requests, and the capture unit reads the producer
    // of source 72 only while it may not differ
    always_comb begin
`ifdef REBROADCAST
        assert (!(hit && dut.u_station.tag_q[SOURCE] == watched && woken_or_late
                  && dut.u_station.valid_q[ENTRY] && !dut.u_station.granted_q[ENTRY]));
`endif
`ifdef GRANTS
        assert (!(dut.add_grant[ENTRY] && !dut.add_request[ENTRY]));
        assert (!(dut.mul_grant[ENTRY] && !dut.mul_request[ENTRY]));
`endif
`ifdef CAPTURE
        assert (!(dut.capture_now[SOURCE] && parked));
`endif
    end

    // induction invariants
`ifdef CAPTURE
    always_comb begin
        assert (!dut.capture_now[SOURCE] || (dut.source_state[SOURCE] == LATE && dut.u_station.valid_q[ENTRY]
                                            && !dut.u_station.granted_q[ENTRY]));
        assert (!dut.u_station.add_base_q[ENTRY] || dut.u_station.valid_q[ENTRY]);
        assert (!dut.u_station.mul_base_q[ENTRY] || dut.u_station.valid_q[ENTRY]);
        assert (!dut.u_dispatch.alloc_select_q[ENTRY] || !dut.u_station.valid_q[ENTRY]);
        assert (!dut.add_release[ENTRY] || dut.u_station.granted_q[ENTRY]);
        assert (!dut.mul_release[ENTRY] || dut.u_station.granted_q[ENTRY]);
    end
`endif

`ifdef REBROADCAST
    always_comb begin
        assert (!(dut.u_station.valid_q[ENTRY] && !dut.u_station.granted_q[ENTRY] && woken_or_late
                  && dut.u_station.tag_q[SOURCE] == watched) || (seen_q && since_q == dut.u_station.timer_q[SOURCE]));
        for (int b = 0; b < 3; b++) begin
            assert (!(dut.u_wakeup.age1_live_q[b] && dut.u_wakeup.age1_tag_q[b] == watched) || (seen_q && since_q == 3'd1));
            assert (!(dut.u_wakeup.age2_live_q[b] && dut.u_wakeup.age2_tag_q[b] == watched) || (seen_q && since_q == 3'd2));
        end
    end
`endif

endmodule
