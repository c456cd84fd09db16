module mutant106_late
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
    input  logic [15:0] scan_in
);

    localparam int ENTRIES = 64;
    localparam int ENTRY = 32;
    localparam int SOURCE = 64;
`ifdef TIMER_SIX
    // timer 6 is reached, so the bad variant must fail
    localparam logic [2:0] LAST = 3'd6;
`else
    localparam logic [2:0] LAST = 3'd7;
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

    // a late source of an allocated entry that is not granted never reaches timer 7
    always_comb
        assert (!(dut.u_station.valid_q[ENTRY] && !dut.u_station.granted_q[ENTRY]
                  && dut.u_station.state_q[SOURCE] == LATE && dut.u_station.timer_q[SOURCE] == LAST));

endmodule
