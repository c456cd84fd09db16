module fprs_axi_slave (
    input  logic        axi_clk,
    input  logic        axi_reset,
    input  logic        axi_stop,
    input  logic        core_stop,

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

    output logic        req_valid,
    output logic        req_write,
    output logic [11:2] req_addr,
    output logic [31:0] req_wdata,
    output logic [3:0]  req_wstrb,
    input  logic [31:0] rsp_rdata,
    input  logic        rsp_error
);

    localparam logic [1:0] RESP_OKAY = 2'b00;
    localparam logic [1:0] RESP_SLVERR = 2'b10;

    logic        awready_q;
    logic        wready_q;
    logic        arready_q;
    logic        running_q;

    logic        write_address_full_q;
    logic [11:2] write_address_q;
    logic        write_data_full_q;
    logic [31:0] write_data_q;
    logic [3:0]  write_strobe_q;
    logic        read_address_full_q;
    logic [11:2] read_address_q;

    logic        req_valid_q;
    logic        req_write_q;
    logic [11:2] req_addr_q;
    logic [31:0] req_wdata_q;
    logic [3:0]  req_wstrb_q;

    logic        bvalid_q;
    logic [1:0]  bresp_q;
    logic        rvalid_q;
    logic [31:0] rdata_q;
    logic [1:0]  rresp_q;

    logic write_address_handshake;
    logic write_data_handshake;
    logic read_address_handshake;
    logic write_held;
    logic issue_allowed;
    logic issue_write;
    logic issue_read;
    logic issue;
    logic write_address_full_next;
    logic write_data_full_next;
    logic read_address_full_next;
    logic ready_allowed;
    logic awready_next;
    logic wready_next;
    logic arready_next;
    logic [1:0] response_code;
    logic write_response;
    logic read_response;
    logic bvalid_next;
    logic [1:0] bresp_next;
    logic rvalid_next;
    logic [31:0] rdata_next;
    logic [1:0] rresp_next;

    // handshakes
    assign write_address_handshake = s_axi_awvalid && awready_q;
    assign write_data_handshake = s_axi_wvalid && wready_q;
    assign read_address_handshake = s_axi_arvalid && arready_q;

    // issue, a write ahead of a read
    assign write_held = write_address_full_q && write_data_full_q;
    assign issue_allowed = running_q && !core_stop && !req_valid_q && !bvalid_q && !rvalid_q;
    assign issue_write = issue_allowed && write_held;
    assign issue_read = issue_allowed && !write_held && read_address_full_q;
    assign issue = issue_write || issue_read;

    // holding registers and readies
    assign write_address_full_next = write_address_handshake || (write_address_full_q && !issue_write);
    assign write_data_full_next = write_data_handshake || (write_data_full_q && !issue_write);
    assign read_address_full_next = read_address_handshake || (read_address_full_q && !issue_read);
    assign ready_allowed = !axi_stop && !core_stop && !axi_reset;
    assign awready_next = ready_allowed && !write_address_full_next;
    assign wready_next = ready_allowed && !write_data_full_next;
    assign arready_next = ready_allowed && !read_address_full_next;

    always_ff @(posedge axi_clk) begin
        running_q <= !axi_stop;
    end

    always_ff @(posedge axi_clk) begin
        if (axi_reset) begin
            write_address_full_q <= 1'b0;
            write_data_full_q <= 1'b0;
            read_address_full_q <= 1'b0;
            awready_q <= 1'b0;
            wready_q <= 1'b0;
            arready_q <= 1'b0;
        end else begin
            write_address_full_q <= write_address_full_next;
            write_data_full_q <= write_data_full_next;
            read_address_full_q <= read_address_full_next;
            awready_q <= awready_next;
            wready_q <= wready_next;
            arready_q <= arready_next;
        end
    end

    always_ff @(posedge axi_clk) begin
        if (write_address_handshake)
            write_address_q <= s_axi_awaddr[11:2];
        if (write_data_handshake) begin
            write_data_q <= s_axi_wdata;
            write_strobe_q <= s_axi_wstrb;
        end
        if (read_address_handshake)
            read_address_q <= s_axi_araddr[11:2];
    end

    // request to the core domain, valid for one cycle
    always_ff @(posedge axi_clk) begin
        if (axi_reset)
            req_valid_q <= 1'b0;
        else
            req_valid_q <= issue;
    end

    always_ff @(posedge axi_clk) begin
        if (issue) begin
            req_write_q <= issue_write;
            req_addr_q <= issue_write ? write_address_q : read_address_q;
            req_wdata_q <= write_data_q;
            req_wstrb_q <= write_strobe_q;
        end
    end

    // responses, loaded as the request leaves
    assign response_code = rsp_error ? RESP_SLVERR : RESP_OKAY;

    assign write_response = req_valid_q && req_write_q;
    assign read_response = req_valid_q && !req_write_q;
    assign bvalid_next = (bvalid_q && !s_axi_bready) || write_response;
    assign bresp_next = write_response && !bvalid_q ? response_code : bresp_q;
    assign rvalid_next = (rvalid_q && !s_axi_rready) || read_response;
    assign rdata_next = read_response && !rvalid_q ? rsp_rdata : rdata_q;
    assign rresp_next = read_response && !rvalid_q ? response_code : rresp_q;

    always_ff @(posedge axi_clk) begin
        if (axi_reset) begin
            bvalid_q <= 1'b0;
            bresp_q <= RESP_OKAY;
            rvalid_q <= 1'b0;
            rdata_q <= 32'd0;
            rresp_q <= RESP_OKAY;
        end else begin
            // the stop state drops a waiting response, since the master is in reset too
            bvalid_q <= bvalid_next && !axi_stop;
            bresp_q <= bresp_next;
            rvalid_q <= rvalid_next && !axi_stop;
            rdata_q <= rdata_next;
            rresp_q <= rresp_next;
        end
    end

    assign s_axi_awready = awready_q;
    assign s_axi_wready = wready_q;
    assign s_axi_arready = arready_q;
    assign s_axi_bvalid = bvalid_q;
    assign s_axi_bresp = bresp_q;
    assign s_axi_rvalid = rvalid_q;
    assign s_axi_rdata = rdata_q;
    assign s_axi_rresp = rresp_q;

    assign req_valid = req_valid_q;
    assign req_write = req_write_q;
    assign req_addr = req_addr_q;
    assign req_wdata = req_wdata_q;
    assign req_wstrb = req_wstrb_q;

    // the checks are made on the next-state logic, so that they hold from any start state.
    // axi_stop is high in the cycle before every stop, reset and release cycle.
    always @(posedge axi_clk) begin
        if (!axi_reset && s_axi_bvalid && !s_axi_bready)
            assert (bvalid_next && bresp_next == s_axi_bresp);
        if (!axi_reset && s_axi_rvalid && !s_axi_rready)
            assert (rvalid_next && rdata_next == s_axi_rdata && rresp_next == s_axi_rresp);
        if (axi_stop || axi_reset)
            assert (!awready_next && !wready_next && !arready_next);
        if (core_stop)
            assert (!awready_next && !wready_next && !arready_next);
    end

endmodule
