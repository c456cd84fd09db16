module fprs_regs #(
    parameter int ENTRIES = 48
) (
    input  logic        clk,
    input  logic        core_reset,
    input  logic        axi_clk_en,

    input  logic        req_valid,
    input  logic        req_write,
    input  logic [11:2] req_addr,
    input  logic [31:0] req_wdata,
    input  logic [3:0]  req_wstrb,
    output logic [31:0] rsp_rdata,
    output logic        rsp_error,

    input  logic        ev_accept,
    input  logic        ev_grant_add,
    input  logic        ev_grant_mul,
    input  logic        ev_capture,
    input  logic        ev_hold,
    input  logic        ev_stall,

    input  logic [6:0]  occupancy,
    input  logic        dispatch_valid,
    input  logic        hold,

    output logic        lat_write_add,
    output logic        lat_write_mul,
    output logic [3:0]  lat_write_value,
    input  logic [3:0]  add_lat_effective,
    input  logic [3:0]  add_lat_requested,
    input  logic        add_lat_pending,
    input  logic [3:0]  mul_lat_effective,
    input  logic [3:0]  mul_lat_requested,
    input  logic        mul_lat_pending
);

    localparam int COUNTERS = 7;

    // word addresses
    localparam logic [9:0] ADDRESS_ID = 10'h000;
    localparam logic [9:0] ADDRESS_CONFIG = 10'h001;
    localparam logic [9:0] ADDRESS_CONTROL = 10'h002;
    localparam logic [9:0] ADDRESS_ADD_LATENCY = 10'h004;
    localparam logic [9:0] ADDRESS_MUL_LATENCY = 10'h005;
    localparam logic [9:0] ADDRESS_STATUS = 10'h006;
    localparam logic [9:0] ADDRESS_COUNTERS = 10'h008;

    localparam logic [31:0] ID_VALUE = 32'h4650_5253;
    localparam logic [7:0] ENTRIES_VALUE = 8'(ENTRIES);

    logic        axi_clk_en_q;
    logic        count_enable_q;
    logic [31:0] counter_q [COUNTERS];
    logic [COUNTERS-1:0] count_pending_q;
    logic [31:0] rsp_rdata_q;
    logic        rsp_error_q;

    logic [9:0]  address;
    logic        perform;
    logic        perform_write;
    logic        select_counter;
    logic [2:0]  counter_index;
    logic        select_id;
    logic        select_config;
    logic        select_control;
    logic        select_add_latency;
    logic        select_mul_latency;
    logic        select_status;
    logic        mapped;
    logic        read_only;
    logic        latency_legal;
    logic        latency_refused;
    logic        control_write;
    logic        clear;
    logic [COUNTERS-1:0] counter_event;
    logic [COUNTERS-1:0] counter_write;
    logic [31:0] counter_value [COUNTERS];
    logic [31:0] counter_merged [COUNTERS];
    logic [31:0] status_value;
    logic [31:0] read_value;
    logic        error;

    always_ff @(posedge clk) begin
        axi_clk_en_q <= axi_clk_en;
    end

    // a request is valid for a whole axi_clk cycle and is performed in its first core cycle
    assign perform = req_valid && axi_clk_en_q;
    assign perform_write = perform && req_write;

    // decode
    assign address = req_addr;
    assign select_id = address == ADDRESS_ID;
    assign select_config = address == ADDRESS_CONFIG;
    assign select_control = address == ADDRESS_CONTROL;
    assign select_add_latency = address == ADDRESS_ADD_LATENCY;
    assign select_mul_latency = address == ADDRESS_MUL_LATENCY;
    assign select_status = address == ADDRESS_STATUS;
    assign counter_index = address[2:0];
    assign select_counter = address[9:3] == ADDRESS_COUNTERS[9:3] && counter_index != 3'd7;
    assign mapped = select_id || select_config || select_control || select_add_latency || select_mul_latency || select_status || select_counter;
    assign read_only = select_id || select_config || select_status;

    // latency writes
    assign latency_legal = req_wdata[3:0] >= 4'd2 && req_wdata[3:0] <= 4'd8;
    assign latency_refused = (select_add_latency || select_mul_latency) && req_wstrb[0] && !latency_legal;
    assign lat_write_add = perform_write && select_add_latency && req_wstrb[0] && latency_legal;
    assign lat_write_mul = perform_write && select_mul_latency && req_wstrb[0] && latency_legal;
    assign lat_write_value = req_wdata[3:0];

    // control
    assign control_write = perform_write && select_control && req_wstrb[0];
    assign clear = control_write && req_wdata[1];

    always_ff @(posedge clk) begin
        if (core_reset)
            count_enable_q <= 1'b1;
        else if (control_write)
            count_enable_q <= req_wdata[0];
    end

    // counter events
    assign counter_event[0] = !core_reset;
    assign counter_event[1] = ev_accept;
    assign counter_event[2] = ev_grant_add;
    assign counter_event[3] = ev_grant_mul;
    assign counter_event[4] = ev_capture;
    assign counter_event[5] = ev_hold;
    assign counter_event[6] = ev_stall;

    // an event is registered as a pending count and added a cycle later, to keep the grant
    // and dispatch nets light. reads and writes see the count already added, as if counted at once.
    for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
        assign counter_value[k] = count_pending_q[k] ? counter_q[k] + 32'd1 : counter_q[k];
        assign counter_write[k] = perform_write && select_counter && counter_index == 3'(k) && |req_wstrb;

        for (genvar b = 0; b < 4; b++) begin : g_byte
            assign counter_merged[k][8*b +: 8] = req_wstrb[b] ? req_wdata[8*b +: 8] : counter_value[k][8*b +: 8];
        end

        always_ff @(posedge clk) begin
            if (core_reset || clear) begin
                counter_q[k] <= 32'd0;
                count_pending_q[k] <= 1'b0;
            end else if (counter_write[k]) begin
                counter_q[k] <= counter_merged[k];
                count_pending_q[k] <= 1'b0;
            end else begin
                counter_q[k] <= counter_value[k];
                count_pending_q[k] <= count_enable_q && counter_event[k];
            end
        end
    end

    // read data
    assign status_value = {14'd0, mul_lat_pending, add_lat_pending, 6'd0, hold, dispatch_valid, 1'b0, occupancy};

    always_comb begin
        read_value = 32'd0;
        if (select_id)
            read_value = ID_VALUE;
        if (select_config)
            read_value = {24'd0, ENTRIES_VALUE};
        if (select_control)
            read_value = {31'd0, count_enable_q};
        if (select_add_latency)
            read_value = {15'd0, add_lat_pending, 4'd0, add_lat_requested, 4'd0, add_lat_effective};
        if (select_mul_latency)
            read_value = {15'd0, mul_lat_pending, 4'd0, mul_lat_requested, 4'd0, mul_lat_effective};
        if (select_status)
            read_value = status_value;
        for (int k = 0; k < COUNTERS; k++) begin
            if (select_counter && counter_index == 3'(k))
                read_value = counter_value[k];
        end
    end

    assign error = req_write ? (!mapped || read_only || latency_refused) : !mapped;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            rsp_rdata_q <= 32'd0;
            rsp_error_q <= 1'b0;
        end else if (perform) begin
            rsp_rdata_q <= read_value;
            rsp_error_q <= error;
        end
    end

    assign rsp_rdata = rsp_rdata_q;
    assign rsp_error = rsp_error_q;

    // the clock controller must open the axi clock gate in every second core cycle. the check
    // runs while a request is held, so it starts only once both domains have run.
    always @(posedge clk) begin
        if (req_valid && !core_reset)
            assert (axi_clk_en != axi_clk_en_q);
    end

endmodule
