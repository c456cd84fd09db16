module fprs
    import fprs_pkg::*;
#(
    parameter int ENTRIES = 64
) (
    // dispatch
    input  logic        disp_valid,
    output logic        disp_ready,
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

    // add operand port
    output logic        add_iss_valid,
    output logic [7:0]  add_iss_opcode,
    output logic        add_iss_dst_valid,
    output logic [6:0]  add_iss_dst_tag,
    output logic [1:0]  add_iss_pc,
    output logic [1:0]  add_iss_rc,
    output logic [81:0] add_iss_src1_data,
    output logic [81:0] add_iss_src2_data,
    output logic [2:0]  add_iss_src1_class,
    output logic [2:0]  add_iss_src2_class,
    output logic [3:0]  add_iss_latency,

    // multiply operand port
    output logic        mul_iss_valid,
    output logic [7:0]  mul_iss_opcode,
    output logic        mul_iss_dst_valid,
    output logic [6:0]  mul_iss_dst_tag,
    output logic [1:0]  mul_iss_pc,
    output logic [1:0]  mul_iss_rc,
    output logic [81:0] mul_iss_src1_data,
    output logic [81:0] mul_iss_src2_data,
    output logic [2:0]  mul_iss_src1_class,
    output logic [2:0]  mul_iss_src2_class,
    output logic [3:0]  mul_iss_latency,

    // result ports
    input  logic        add_res_valid,
    input  logic [6:0]  add_res_tag,
    input  logic [81:0] add_res_data,
    input  logic        mul_res_valid,
    input  logic [6:0]  mul_res_tag,
    input  logic [81:0] mul_res_data,
    output logic        pipe_hold,

    // load return
    input  logic        ld_wake_valid,
    input  logic [6:0]  ld_wake_tag,
    input  logic        ld_valid,
    input  logic [6:0]  ld_tag,
    input  logic [81:0] ld_data,
    output logic        ld_hold,

    // control port
    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [11:0] s_axi_awaddr,
    input  logic [2:0]  s_axi_awprot,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    output logic [1:0]  s_axi_bresp,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    input  logic [11:0] s_axi_araddr,
    input  logic [2:0]  s_axi_arprot,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,

    // clock, reset and scan
    input  logic        clk,
    input  logic        axi_clk_en,
    input  logic        rst_n,
    input  logic        axi_rst_n,
    input  logic        scan_en,
    input  logic [15:0] scan_in,
    output logic [15:0] scan_out
);

    logic axi_clk;
    logic core_reset_sync_n;
    logic axi_reset_sync_n;
    logic core_reset;
    logic core_quiet;
    logic core_stop;
    logic core_run_next;
    logic axi_reset;
    logic axi_stop;

    logic        req_valid;
    logic        req_write;
    logic [11:2] req_addr;
    logic [31:0] req_wdata;
    logic [3:0]  req_wstrb;
    logic [31:0] rsp_rdata;
    logic        rsp_error;
    logic        lat_write_add;
    logic        lat_write_mul;
    logic [3:0]  lat_write_value;

    logic                                 hold;
    logic                                 hold_next;
    logic                                 capture_valid;
    logic                                 capture_valid_next;
    logic [2*ENTRIES-1:0]                 capture_now;
    logic [2*ENTRIES-1:0]                 capture_next;
    logic [5:0]                           capture_address;
    logic                                 capture_second;
    logic [81:0]                          capture_operand;

    logic                                 write;
    logic [ENTRIES-1:0]                   alloc_select;
    logic [5:0]                           alloc_address;
    logic                                 alloc_multiply;
    logic                                 alloc_dst_valid;
    logic [6:0]                           alloc_dst_tag;
    logic [1:0][6:0]                      alloc_source_tag;
    logic [1:0][1:0]                      alloc_source_state;
    logic [1:0][1:0]                      alloc_source_producer;
    logic [1:0][2:0]                      alloc_source_timer;
    logic [1:0]                           alloc_late;
    logic [63:0]                          row_p0;
    logic [63:0]                          row_p1;
    logic [63:0]                          row_p2;
    logic                                 kill_valid;
    logic [6:0]                           kill_tag;
    logic [6:0]                           occupancy;
    logic                                 holding;
    logic                                 accept;
    logic                                 stall;

    logic                                 add_broadcast_valid;
    logic [6:0]                           add_broadcast_tag;
    logic                                 mul_broadcast_valid;
    logic [6:0]                           mul_broadcast_tag;
    logic                                 load_broadcast_valid;
    logic [6:0]                           load_broadcast_tag;
    logic [BROADCAST_STAGES-1:0]          broadcast_valid;
    logic [BROADCAST_STAGES-1:0][6:0]     broadcast_tag;
    logic [WINDOW_STAGES-1:0]             window_valid;
    logic [WINDOW_STAGES-1:0][6:0]        window_tag;
    logic [WINDOW_STAGES-1:0][81:0]       window_operand;

    logic [ENTRIES-1:0]                   add_request;
    logic [ENTRIES-1:0]                   mul_request;
    logic [ENTRIES-1:0]                   add_grant;
    logic [ENTRIES-1:0]                   mul_grant;
    logic                                 add_granted;
    logic                                 mul_granted;
    logic [ENTRIES-1:0]                   occupied;
    logic [ENTRIES-1:0][7:0]              entry_dst;
    logic [2*ENTRIES-1:0][1:0]            source_state;
    logic [2*ENTRIES-1:0][1:0]            source_producer;
    logic [2*ENTRIES-1:0][2:0]            source_timer;
    logic [2*ENTRIES-1:0]                 candidate_urgent;
    logic [2*ENTRIES-1:0]                 candidate_five;

    logic [3:0]                           add_latency;
    logic [3:0]                           add_requested;
    logic                                 add_pending;
    logic                                 add_pending_next;
    logic [3:0]                           mul_latency;
    logic [3:0]                           mul_requested;
    logic                                 mul_pending;
    logic                                 mul_pending_next;

    logic                                 add_inject_valid;
    logic [6:0]                           add_inject_tag;
    logic                                 add_read_enable;
    logic [5:0]                           add_read_address;
    logic [ENTRIES-1:0]                   add_release;
    logic                                 add_released;
    logic                                 add_payload_load;
    logic                                 add_stage3_valid;
    logic [1:0][PICKS-1:0]                add_stage3_pick;
    logic                                 mul_inject_valid;
    logic [6:0]                           mul_inject_tag;
    logic                                 mul_read_enable;
    logic [5:0]                           mul_read_address;
    logic [ENTRIES-1:0]                   mul_release;
    logic                                 mul_released;
    logic                                 mul_payload_load;
    logic                                 mul_stage3_valid;
    logic [1:0][PICKS-1:0]                mul_stage3_pick;

    logic [63:0]                          add_read_p0;
    logic [63:0]                          add_read_p1;
    logic [63:0]                          add_read_p2;
    logic [63:0]                          mul_read_p0;
    logic [63:0]                          mul_read_p1;
    logic [63:0]                          mul_read_p2;

    // clocks and resets
    fprs_clock_gate u_axi_clk_gate (
        .clk         (clk),
        .enable      (axi_clk_en),
        .test_enable (scan_en),
        .gated_clk   (axi_clk)
    );

    fprs_reset_sync u_core_rst_sync (
        .clk         (clk),
        .reset_in_n  (rst_n),
        .reset_out_n (core_reset_sync_n)
    );

    fprs_reset_sync u_axi_rst_sync (
        .clk         (axi_clk),
        .reset_in_n  (axi_rst_n),
        .reset_out_n (axi_reset_sync_n)
    );

    fprs_core_reset_seq u_core_reset_seq (
        .clk           (clk),
        .reset_sync_n  (core_reset_sync_n),
        .core_reset    (core_reset),
        .core_quiet    (core_quiet),
        .core_stop     (core_stop),
        .core_run_next (core_run_next)
    );

    fprs_axi_reset_seq u_axi_reset_seq (
        .axi_clk      (axi_clk),
        .reset_sync_n (axi_reset_sync_n),
        .axi_reset    (axi_reset),
        .axi_stop     (axi_stop)
    );

    // control port
    fprs_axi_slave u_axi_slave (
        .axi_clk       (axi_clk),
        .axi_reset     (axi_reset),
        .axi_stop      (axi_stop),
        .core_stop     (core_stop),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_awprot  (s_axi_awprot),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_arprot  (s_axi_arprot),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .req_valid     (req_valid),
        .req_write     (req_write),
        .req_addr      (req_addr),
        .req_wdata     (req_wdata),
        .req_wstrb     (req_wstrb),
        .rsp_rdata     (rsp_rdata),
        .rsp_error     (rsp_error)
    );

    fprs_regs #(
        .ENTRIES (ENTRIES)
    ) u_regs (
        .clk               (clk),
        .core_reset        (core_reset),
        .axi_clk_en        (axi_clk_en),
        .req_valid         (req_valid),
        .req_write         (req_write),
        .req_addr          (req_addr),
        .req_wdata         (req_wdata),
        .req_wstrb         (req_wstrb),
        .rsp_rdata         (rsp_rdata),
        .rsp_error         (rsp_error),
        .ev_accept         (accept),
        .ev_grant_add      (add_granted),
        .ev_grant_mul      (mul_granted),
        .ev_capture        (capture_valid),
        .ev_hold           (hold),
        .ev_stall          (stall),
        .occupancy         (occupancy),
        .dispatch_valid    (holding),
        .hold              (hold),
        .lat_write_add     (lat_write_add),
        .lat_write_mul     (lat_write_mul),
        .lat_write_value   (lat_write_value),
        .add_lat_effective (add_latency),
        .add_lat_requested (add_requested),
        .add_lat_pending   (add_pending),
        .mul_lat_effective (mul_latency),
        .mul_lat_requested (mul_requested),
        .mul_lat_pending   (mul_pending)
    );

    fprs_latency u_latency (
        .clk              (clk),
        .reset            (core_reset),
        .hold             (hold),
        .lat_write_add    (lat_write_add),
        .lat_write_mul    (lat_write_mul),
        .lat_write_value  (lat_write_value),
        .add_granted      (add_granted),
        .mul_granted      (mul_granted),
        .add_latency      (add_latency),
        .add_requested    (add_requested),
        .add_pending      (add_pending),
        .add_pending_next (add_pending_next),
        .mul_latency      (mul_latency),
        .mul_requested    (mul_requested),
        .mul_pending      (mul_pending),
        .mul_pending_next (mul_pending_next)
    );

    // dispatch and allocation
    fprs_dispatch #(
        .ENTRIES (ENTRIES)
    ) u_dispatch (
        .clk                   (clk),
        .reset                 (core_reset),
        .hold                  (hold),
        .hold_next             (hold_next),
        .capture_valid         (capture_valid),
        .capture_valid_next    (capture_valid_next),
        .run_next              (core_run_next),
        .disp_valid            (disp_valid),
        .disp_ready            (disp_ready),
        .disp_opcode           (disp_opcode),
        .disp_dst_valid        (disp_dst_valid),
        .disp_dst_tag          (disp_dst_tag),
        .disp_src1_tag         (disp_src1_tag),
        .disp_src2_tag         (disp_src2_tag),
        .disp_src1_ready       (disp_src1_ready),
        .disp_src2_ready       (disp_src2_ready),
        .disp_src1_data        (disp_src1_data),
        .disp_src2_data        (disp_src2_data),
        .disp_pc               (disp_pc),
        .disp_rc               (disp_rc),
        .occupied              (occupied),
        .release_entries       (add_release | mul_release),
        .add_released          (add_released),
        .mul_released          (mul_released),
        .window_valid          (window_valid),
        .window_tag            (window_tag),
        .window_operand        (window_operand),
        .broadcast_valid       (broadcast_valid),
        .broadcast_tag         (broadcast_tag),
        .write                 (write),
        .alloc_select          (alloc_select),
        .alloc_address         (alloc_address),
        .alloc_multiply        (alloc_multiply),
        .alloc_dst_valid       (alloc_dst_valid),
        .alloc_dst_tag         (alloc_dst_tag),
        .alloc_source_tag      (alloc_source_tag),
        .alloc_source_state    (alloc_source_state),
        .alloc_source_producer (alloc_source_producer),
        .alloc_source_timer    (alloc_source_timer),
        .alloc_late            (alloc_late),
        .row_p0                (row_p0),
        .row_p1                (row_p1),
        .row_p2                (row_p2),
        .kill_valid            (kill_valid),
        .kill_tag              (kill_tag),
        .occupancy             (occupancy),
        .holding               (holding),
        .accept                (accept),
        .stall                 (stall)
    );

    // station and select
    fprs_station #(
        .ENTRIES (ENTRIES)
    ) u_station (
        .clk                   (clk),
        .reset                 (core_reset),
        .hold                  (hold),
        .add_broadcast_valid   (add_broadcast_valid),
        .add_broadcast_tag     (add_broadcast_tag),
        .mul_broadcast_valid   (mul_broadcast_valid),
        .mul_broadcast_tag     (mul_broadcast_tag),
        .load_broadcast_valid  (load_broadcast_valid),
        .load_broadcast_tag    (load_broadcast_tag),
        .write                 (write),
        .alloc_select          (alloc_select),
        .alloc_multiply        (alloc_multiply),
        .alloc_dst_valid       (alloc_dst_valid),
        .alloc_dst_tag         (alloc_dst_tag),
        .alloc_source_tag      (alloc_source_tag),
        .alloc_source_state    (alloc_source_state),
        .alloc_source_producer (alloc_source_producer),
        .alloc_source_timer    (alloc_source_timer),
        .capture_now           (capture_now),
        .capture_next          (capture_next),
        .add_grant             (add_grant),
        .mul_grant             (mul_grant),
        .release_entries       (add_release | mul_release),
        .add_pending_next      (add_pending_next),
        .mul_pending_next      (mul_pending_next),
        .add_request           (add_request),
        .mul_request           (mul_request),
        .occupied              (occupied),
        .entry_dst             (entry_dst),
        .source_state          (source_state),
        .source_producer       (source_producer),
        .source_timer          (source_timer),
        .candidate_urgent      (candidate_urgent),
        .candidate_five        (candidate_five)
    );

    fprs_select #(
        .ENTRIES (ENTRIES)
    ) u_select (
        .clk          (clk),
        .hold         (hold),
        .write        (write),
        .alloc_select (alloc_select),
        .add_request  (add_request),
        .mul_request  (mul_request),
        .add_grant    (add_grant),
        .mul_grant    (mul_grant),
        .add_granted  (add_granted),
        .mul_granted  (mul_granted)
    );

    // wakeup timing
    fprs_wakeup u_wakeup (
        .clk                  (clk),
        .reset                (core_reset),
        .hold                 (hold),
        .quiet                (core_quiet),
        .ld_wake_valid        (ld_wake_valid),
        .ld_wake_tag          (ld_wake_tag),
        .add_inject_valid     (add_inject_valid),
        .add_inject_tag       (add_inject_tag),
        .mul_inject_valid     (mul_inject_valid),
        .mul_inject_tag       (mul_inject_tag),
        .add_latency          (add_latency),
        .mul_latency          (mul_latency),
        .kill_valid           (kill_valid),
        .kill_tag             (kill_tag),
        .add_broadcast_valid  (add_broadcast_valid),
        .add_broadcast_tag    (add_broadcast_tag),
        .mul_broadcast_valid  (mul_broadcast_valid),
        .mul_broadcast_tag    (mul_broadcast_tag),
        .load_broadcast_valid (load_broadcast_valid),
        .load_broadcast_tag   (load_broadcast_tag),
        .broadcast_valid      (broadcast_valid),
        .broadcast_tag        (broadcast_tag)
    );

    // capture and hold
    fprs_capture #(
        .ENTRIES (ENTRIES)
    ) u_capture (
        .clk                (clk),
        .reset              (core_reset),
        .candidate_urgent   (candidate_urgent),
        .candidate_five     (candidate_five),
        .source_producer    (source_producer),
        .write              (write),
        .alloc_select       (alloc_select),
        .alloc_late         (alloc_late),
        .window_operand     (window_operand),
        .capture_now        (capture_now),
        .capture_next       (capture_next),
        .capture_valid      (capture_valid),
        .capture_valid_next (capture_valid_next),
        .capture_address    (capture_address),
        .capture_second     (capture_second),
        .capture_operand    (capture_operand),
        .hold               (hold),
        .hold_next          (hold_next),
        .pipe_hold          (pipe_hold),
        .ld_hold            (ld_hold)
    );

    // issue pipelines
    fprs_issue #(
        .ENTRIES (ENTRIES)
    ) u_issue_add (
        .clk             (clk),
        .reset           (core_reset),
        .hold            (hold),
        .grant           (add_grant),
        .entry_dst       (entry_dst),
        .source_state    (source_state),
        .source_producer (source_producer),
        .source_timer    (source_timer),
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
    ) u_issue_mul (
        .clk             (clk),
        .reset           (core_reset),
        .hold            (hold),
        .grant           (mul_grant),
        .entry_dst       (entry_dst),
        .source_state    (source_state),
        .source_producer (source_producer),
        .source_timer    (source_timer),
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

    // payload
    fprs_payload u_payload (
        .clk              (clk),
        .reset            (core_reset),
        .test_enable      (scan_en),
        .entry_write      (write),
        .entry_address    (alloc_address),
        .entry_p0         (row_p0),
        .entry_p1         (row_p1),
        .entry_p2         (row_p2),
        .capture_write    (capture_valid),
        .capture_address  (capture_address),
        .capture_second   (capture_second),
        .capture_operand  (capture_operand),
        .add_read_enable  (add_read_enable),
        .add_read_address (add_read_address),
        .add_read_p0      (add_read_p0),
        .add_read_p1      (add_read_p1),
        .add_read_p2      (add_read_p2),
        .mul_read_enable  (mul_read_enable),
        .mul_read_address (mul_read_address),
        .mul_read_p0      (mul_read_p0),
        .mul_read_p1      (mul_read_p1),
        .mul_read_p2      (mul_read_p2)
    );

    // bypass
    fprs_bypass u_bypass (
        .clk                (clk),
        .reset              (core_reset),
        .hold               (hold),
        .quiet              (core_quiet),
        .add_res_valid      (add_res_valid),
        .add_res_tag        (add_res_tag),
        .add_res_data       (add_res_data),
        .mul_res_valid      (mul_res_valid),
        .mul_res_tag        (mul_res_tag),
        .mul_res_data       (mul_res_data),
        .ld_valid           (ld_valid),
        .ld_tag             (ld_tag),
        .ld_data            (ld_data),
        .kill_valid         (kill_valid),
        .kill_tag           (kill_tag),
        .add_payload_load   (add_payload_load),
        .add_read_p0        (add_read_p0),
        .add_read_p1        (add_read_p1),
        .add_read_p2        (add_read_p2),
        .add_stage3_valid   (add_stage3_valid),
        .add_stage3_pick    (add_stage3_pick),
        .mul_payload_load   (mul_payload_load),
        .mul_read_p0        (mul_read_p0),
        .mul_read_p1        (mul_read_p1),
        .mul_read_p2        (mul_read_p2),
        .mul_stage3_valid   (mul_stage3_valid),
        .mul_stage3_pick    (mul_stage3_pick),
        .window_valid       (window_valid),
        .window_tag         (window_tag),
        .window_operand     (window_operand),
        .add_iss_valid      (add_iss_valid),
        .add_iss_opcode     (add_iss_opcode),
        .add_iss_dst_valid  (add_iss_dst_valid),
        .add_iss_dst_tag    (add_iss_dst_tag),
        .add_iss_pc         (add_iss_pc),
        .add_iss_rc         (add_iss_rc),
        .add_iss_src1_data  (add_iss_src1_data),
        .add_iss_src2_data  (add_iss_src2_data),
        .add_iss_src1_class (add_iss_src1_class),
        .add_iss_src2_class (add_iss_src2_class),
        .mul_iss_valid      (mul_iss_valid),
        .mul_iss_opcode     (mul_iss_opcode),
        .mul_iss_dst_valid  (mul_iss_dst_valid),
        .mul_iss_dst_tag    (mul_iss_dst_tag),
        .mul_iss_pc         (mul_iss_pc),
        .mul_iss_rc         (mul_iss_rc),
        .mul_iss_src1_data  (mul_iss_src1_data),
        .mul_iss_src2_data  (mul_iss_src2_data),
        .mul_iss_src1_class (mul_iss_src1_class),
        .mul_iss_src2_class (mul_iss_src2_class)
    );

    // latency in effect, from its register
    assign add_iss_latency = add_latency;
    assign mul_iss_latency = mul_latency;

    // the scan chains are stitched by the layout scripts, which reconnect these ports.
    assign scan_out = '0;

endmodule
