module mutant109_block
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
    input  logic [127:0][1:0] any_state,
    input  logic [127:0][1:0] any_producer,
    input  logic [127:0][2:0] any_timer
);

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

    localparam int ENTRIES = 64;

    // cleared: in quiet, or in a reset cycle that follows a reset or quiet cycle
    logic after_reset_q = 1'b0;
    logic cleared;

    always_ff @(posedge clk)
        after_reset_q <= dut.core_reset || dut.core_quiet;

    assign cleared = dut.core_quiet || (dut.core_reset && after_reset_q);

    // entries written since the last reset
    logic [ENTRIES-1:0] written_q = '0;

    always_ff @(posedge clk)
        written_q <= dut.core_reset ? '0 : written_q | (dut.alloc_select & {ENTRIES{dut.write}});

`ifdef WAKEUP
    // the mutated wakeup unit, fed as the original is
    logic                             add_broadcast_valid, mul_broadcast_valid, load_broadcast_valid;
    logic [6:0]                       add_broadcast_tag, mul_broadcast_tag, load_broadcast_tag;
    logic [BROADCAST_STAGES-1:0]      broadcast_valid;
    logic [BROADCAST_STAGES-1:0][6:0] broadcast_tag;

    fprs_wakeup_mutant109 shadow_wakeup (
        .clk                  (clk),
        .reset                (dut.core_reset),
        .hold                 (dut.hold),
        .quiet                (dut.core_quiet),
        .ld_wake_valid        (ld_wake_valid),
        .ld_wake_tag          (ld_wake_tag),
        .add_inject_valid     (dut.add_inject_valid),
        .add_inject_tag       (dut.add_inject_tag),
        .mul_inject_valid     (dut.mul_inject_valid),
        .mul_inject_tag       (dut.mul_inject_tag),
        .add_latency          (dut.add_latency),
        .mul_latency          (dut.mul_latency),
        .kill_valid           (dut.kill_valid),
        .kill_tag             (dut.kill_tag),
        .add_broadcast_valid  (add_broadcast_valid),
        .add_broadcast_tag    (add_broadcast_tag),
        .mul_broadcast_valid  (mul_broadcast_valid),
        .mul_broadcast_tag    (mul_broadcast_tag),
        .load_broadcast_valid (load_broadcast_valid),
        .load_broadcast_tag   (load_broadcast_tag),
        .broadcast_valid      (broadcast_valid),
        .broadcast_tag        (broadcast_tag)
    );

    // the multiply broadcast and its history differ only while the core is cleared, and
    // a cleared core has had no entry written since the reset, writes none and has an empty
    // dispatch register
    always_comb begin
        assert ({add_broadcast_valid, add_broadcast_tag, mul_broadcast_tag, load_broadcast_valid, load_broadcast_tag,
                 broadcast_valid[2:0], broadcast_valid[8:6], broadcast_tag}
                == {dut.add_broadcast_valid, dut.add_broadcast_tag, dut.mul_broadcast_tag, dut.load_broadcast_valid,
                    dut.load_broadcast_tag, dut.broadcast_valid[2:0], dut.broadcast_valid[8:6], dut.broadcast_tag});
`ifdef NO_CLEARED_EXCEPTION
        assert ({mul_broadcast_valid, broadcast_valid[5:3]} == {dut.mul_broadcast_valid, dut.broadcast_valid[5:3]});
`else
        assert ({mul_broadcast_valid, broadcast_valid[5:3]} == {dut.mul_broadcast_valid, dut.broadcast_valid[5:3]}
                || cleared);
`endif
        assert (!cleared || (written_q == '0 && !dut.write && !dut.holding));
    end

    // induction invariants
    always_comb begin
        assert (!cleared || (!dut.u_dispatch.disp_ready_q && !dut.u_dispatch.ready_last_q && !dut.hold
                             && dut.u_issue_add.grant_q == '0 && dut.u_issue_mul.grant_q == '0
                             && dut.u_wakeup.line_valid_q[1] == '0));
        assert (!(dut.u_core_reset_seq.reset_q && dut.u_core_reset_seq.quiet_q)
                && (!dut.u_core_reset_seq.quiet_q || dut.u_core_reset_seq.stop_count_q == '0)
                && (dut.u_core_reset_seq.quiet_count_q == '0 || dut.u_core_reset_seq.quiet_q));
        assert (shadow_wakeup.line_valid_q[0] == dut.u_wakeup.line_valid_q[0]
                && shadow_wakeup.line_valid_q[1][3:1] == dut.u_wakeup.line_valid_q[1][3:1]);
        for (int k = 4; k <= 9; k++)
            assert (shadow_wakeup.line_valid_q[1][k] == dut.u_wakeup.line_valid_q[1][k]
                    || (cleared && (dut.core_reset || dut.u_core_reset_seq.quiet_count_q == 3'(k - 4))));
        assert (shadow_wakeup.age0_live_q[1] == dut.u_wakeup.age0_live_q[1]
                || (cleared && (dut.core_reset || dut.u_core_reset_seq.quiet_count_q == 3'd5)));
        assert (shadow_wakeup.age1_live_q[1] == dut.u_wakeup.age1_live_q[1]
                || (cleared && (dut.core_reset || dut.u_core_reset_seq.quiet_count_q == 3'd6)));
        assert (shadow_wakeup.age2_live_q[1] == dut.u_wakeup.age2_live_q[1]
                || (cleared && (dut.core_reset || dut.u_core_reset_seq.quiet_count_q == 3'd7)));
        for (int e = 0; e < ENTRIES; e++) begin
            assert (!dut.u_station.valid_q[e] || written_q[e]);
            assert (!(dut.u_station.add_base_q[e] || dut.u_station.mul_base_q[e]) || dut.u_station.valid_q[e]);
        end
    end
`endif

`ifdef READERS
    // copies of the issue and capture units, fed with arbitrary fields for the sources of
    // entries not written since the last reset
    logic [2*ENTRIES-1:0][1:0] source_state, source_producer;
    logic [2*ENTRIES-1:0][2:0] source_timer;

    always_comb begin
        for (int i = 0; i < 2*ENTRIES; i++) begin
            source_state[i] = written_q[i/2] ? dut.source_state[i] : any_state[i];
            source_producer[i] = written_q[i/2] ? dut.source_producer[i] : any_producer[i];
            source_timer[i] = written_q[i/2] ? dut.source_timer[i] : any_timer[i];
        end
    end

    logic [1:0]                  inject_valid, read_enable, released, payload_load, stage3_valid;
    logic [1:0][6:0]             inject_tag;
    logic [1:0][5:0]             read_address;
    logic [1:0][ENTRIES-1:0]     release_entries;
    logic [1:0][1:0][PICKS-1:0]  stage3_pick;

    for (genvar p = 0; p < 2; p++) begin : g_issue
        fprs_issue #(
            .ENTRIES (ENTRIES)
        ) shadow_issue (
            .clk             (clk),
            .reset           (dut.core_reset),
            .hold            (dut.hold),
            .grant           (p == 0 ? dut.add_grant : dut.mul_grant),
            .entry_dst       (dut.entry_dst),
            .source_state    (source_state),
            .source_producer (source_producer),
            .source_timer    (source_timer),
            .inject_valid    (inject_valid[p]),
            .inject_tag      (inject_tag[p]),
            .read_enable     (read_enable[p]),
            .read_address    (read_address[p]),
            .release_entries (release_entries[p]),
            .released        (released[p]),
            .payload_load    (payload_load[p]),
            .stage3_valid    (stage3_valid[p]),
            .stage3_pick     (stage3_pick[p])
        );
    end

    logic [2*ENTRIES-1:0] capture_now, capture_next;
    logic                 capture_valid, capture_valid_next, capture_second, hold, hold_next, pipe_hold_copy, ld_hold_copy;
    logic [5:0]           capture_address;
    logic [81:0]          capture_operand;

    fprs_capture #(
        .ENTRIES (ENTRIES)
    ) shadow_capture (
        .clk                (clk),
        .reset              (dut.core_reset),
        .candidate_urgent   (dut.candidate_urgent),
        .candidate_five     (dut.candidate_five),
        .source_producer    (source_producer),
        .write              (dut.write),
        .alloc_select       (dut.alloc_select),
        .alloc_late         (dut.alloc_late),
        .window_operand     (dut.window_operand),
        .capture_now        (capture_now),
        .capture_next       (capture_next),
        .capture_valid      (capture_valid),
        .capture_valid_next (capture_valid_next),
        .capture_address    (capture_address),
        .capture_second     (capture_second),
        .capture_operand    (capture_operand),
        .hold               (hold),
        .hold_next          (hold_next),
        .pipe_hold          (pipe_hold_copy),
        .ld_hold            (ld_hold_copy)
    );

    always_comb begin
        assert ({inject_valid, inject_tag, read_enable, read_address, release_entries, released, payload_load,
                 stage3_valid, stage3_pick}
                == {dut.mul_inject_valid, dut.add_inject_valid, dut.mul_inject_tag, dut.add_inject_tag,
                    dut.mul_read_enable, dut.add_read_enable, dut.mul_read_address, dut.add_read_address,
                    dut.mul_release, dut.add_release, dut.mul_released, dut.add_released, dut.mul_payload_load,
                    dut.add_payload_load, dut.mul_stage3_valid, dut.add_stage3_valid, dut.mul_stage3_pick,
                    dut.add_stage3_pick});
        assert ({capture_now, capture_next, capture_valid, capture_valid_next, capture_address, capture_second,
                 capture_operand, hold, hold_next, pipe_hold_copy, ld_hold_copy}
                == {dut.capture_now, dut.capture_next, dut.capture_valid, dut.capture_valid_next,
                    dut.capture_address, dut.capture_second, dut.capture_operand, dut.hold, dut.hold_next,
                    dut.pipe_hold, dut.ld_hold});
    end

    // induction invariants
    always_comb begin
        assert (shadow_capture.capture_urgent_q == dut.u_capture.capture_urgent_q
                && g_issue[0].shadow_issue.stage2_pick_q == dut.u_issue_add.stage2_pick_q
                && g_issue[1].shadow_issue.stage2_pick_q == dut.u_issue_mul.stage2_pick_q);
        for (int e = 0; e < ENTRIES; e++) begin
            assert (!dut.u_station.valid_q[e] || written_q[e]);
            assert (!(dut.u_station.add_base_q[e] || dut.u_station.mul_base_q[e]) || dut.u_station.valid_q[e]);
            assert (!(dut.u_issue_add.grant_q[e] || dut.u_issue_mul.grant_q[e]) || written_q[e]);
            assert (!(dut.u_capture.capture_q[2*e] || dut.u_capture.capture_q[2*e+1]) || written_q[e]);
        end
    end
`endif

endmodule
