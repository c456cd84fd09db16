module mutant11_shadow (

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
    input  logic [15:0] scan_in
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

    // the mutated latency unit, fed as the original is
    logic [3:0] add_latency, add_requested, mul_latency, mul_requested;
    logic       add_pending, add_pending_next, mul_pending, mul_pending_next;

    fprs_latency_mutant11 shadow (
        .clk              (clk),
        .reset            (dut.core_reset),
        .hold             (dut.hold),
        .lat_write_add    (dut.lat_write_add),
        .lat_write_mul    (dut.lat_write_mul),
        .lat_write_value  (dut.lat_write_value),
        .add_granted      (dut.add_granted),
        .mul_granted      (dut.mul_granted),
        .add_latency      (add_latency),
        .add_requested    (add_requested),
        .add_pending      (add_pending),
        .add_pending_next (add_pending_next),
        .mul_latency      (mul_latency),
        .mul_requested    (mul_requested),
        .mul_pending      (mul_pending),
        .mul_pending_next (mul_pending_next)
    );

    logic reset_last = 1'b0;

    always_ff @(posedge clk)
        reset_last <= dut.core_reset;

    // the add pending bit is read only by a performed request, and every other output agrees
    always_comb begin
        assert ({add_latency, add_requested, add_pending_next, mul_latency, mul_requested, mul_pending, mul_pending_next}
                == {dut.add_latency, dut.add_requested, dut.add_pending_next, dut.mul_latency, dut.mul_requested,
                    dut.mul_pending, dut.mul_pending_next});
`ifdef NO_PERFORM_EXCEPTION
        assert (add_pending == dut.add_pending);
`else
        assert (add_pending == dut.add_pending || !dut.u_regs.perform);
`endif
    end

    // induction invariants
    always_comb begin
        assert (shadow.latency_q == dut.u_latency.latency_q && shadow.requested_q == dut.u_latency.requested_q
                && shadow.drain_q == dut.u_latency.drain_q && shadow.pending_q[1] == dut.u_latency.pending_q[1]);
        assert (shadow.pending_q[0] == dut.u_latency.pending_q[0] || reset_last);
        assert (!reset_last || dut.core_reset || (dut.hold == 1'b0 && dut.u_latency.drain_q == '1));
    end

endmodule
