module fprs_latency (
    input  logic       clk,
    input  logic       reset,
    input  logic       hold,
    input  logic       lat_write_add,
    input  logic       lat_write_mul,
    input  logic [3:0] lat_write_value,
    input  logic       add_granted,
    input  logic       mul_granted,
    output logic [3:0] add_latency,
    output logic [3:0] add_requested,
    output logic       add_pending,
    output logic       add_pending_next,
    output logic [3:0] mul_latency,
    output logic [3:0] mul_requested,
    output logic       mul_pending,
    output logic       mul_pending_next
);

    localparam logic [3:0] DRAIN_FULL = 4'd15;

    logic [1:0][3:0] latency_q;
    logic [1:0][3:0] requested_q;
    logic [1:0]      pending_q;
    logic [1:0][3:0] drain_q;

    logic [1:0][3:0] reset_latency;
    logic [1:0]      lat_write;
    logic [1:0]      granted;
    logic [1:0]      drained;
    logic [1:0]      take_effect;
    logic [1:0]      pending_next;

    assign reset_latency[0] = 4'd4;
    assign reset_latency[1] = 4'd5;
    assign lat_write = {lat_write_mul, lat_write_add};
    assign granted = {mul_granted, add_granted};

    for (genvar p = 0; p < 2; p++) begin : g_pipe

        // drain_q counts the unheld cycles since the last grant, less one
        assign drained[p] = {1'b0, drain_q[p]} >= {1'b0, latency_q[p]} + 5'd7;
        assign take_effect[p] = pending_q[p] & ~hold & drained[p];
        assign pending_next[p] = lat_write[p] | (pending_q[p] & ~take_effect[p]);

        always_ff @(posedge clk) begin
            if (reset) begin
                latency_q[p] <= reset_latency[p];
                requested_q[p] <= reset_latency[p];
                pending_q[p] <= 1'b0;
                drain_q[p] <= DRAIN_FULL;
            end else begin
                if (take_effect[p])
                    latency_q[p] <= requested_q[p];
                if (lat_write[p])
                    requested_q[p] <= lat_write_value;
                pending_q[p] <= pending_next[p];
                if (granted[p])
                    drain_q[p] <= 4'd0;
                else if (!hold && drain_q[p] != DRAIN_FULL)
                    drain_q[p] <= drain_q[p] + 4'd1;
            end
        end

        grant_while_pending: assert property (@(posedge clk)
            (reset !== 1'b0) || !pending_q[p] || !granted[p])
            else $error("pipe %0d granted while a latency change is pending", p);
    end

    assign add_latency = latency_q[0];
    assign add_requested = requested_q[0];
    assign add_pending = pending_q[0];
    assign add_pending_next = pending_next[0];
    assign mul_latency = latency_q[1];
    assign mul_requested = requested_q[1];
    assign mul_pending = pending_q[1];
    assign mul_pending_next = pending_next[1];

endmodule
