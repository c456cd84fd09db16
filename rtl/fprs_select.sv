module fprs_select #(
    parameter int ENTRIES = 48
) (
    input  logic               clk,
    input  logic               hold,
    input  logic               write,
    input  logic [ENTRIES-1:0] alloc_select,
    input  logic [ENTRIES-1:0] add_request,
    input  logic [ENTRIES-1:0] mul_request,
    output logic [ENTRIES-1:0] add_grant,
    output logic [ENTRIES-1:0] mul_grant,
    output logic               add_granted,
    output logic               mul_granted
);

    // older[i][j] is set when entry i is older than entry j
    logic [ENTRIES-1:0][ENTRIES-1:0] older;

    // only the upper triangle is stored, the lower one is its complement. The diagonal
    // is never used.
    for (genvar i = 0; i < ENTRIES; i++) begin : g_row
        for (genvar j = 0; j < ENTRIES; j++) begin : g_column
            if (i < j) begin : g_stored
                logic older_q;

                // a new entry is younger than every other
                always_ff @(posedge clk) begin
                    if (write && alloc_select[j])
                        older_q <= 1'b1;
                    else if (write && alloc_select[i])
                        older_q <= 1'b0;
                end

                assign older[i][j] = older_q;
            end else if (i > j) begin : g_mirrored
                assign older[i][j] = ~older[j][i];
            end else begin : g_diagonal
                assign older[i][j] = 1'b0;
            end
        end
    end

    // oldest request wins
    for (genvar i = 0; i < ENTRIES; i++) begin : g_grant
        logic [ENTRIES-1:0] older_than_i;

        for (genvar j = 0; j < ENTRIES; j++) begin : g_older
            assign older_than_i[j] = older[j][i];
        end

        assign add_grant[i] = add_request[i] & ~|(add_request & older_than_i) & ~hold;
        assign mul_grant[i] = mul_request[i] & ~|(mul_request & older_than_i) & ~hold;
    end

    assign add_granted = |add_request & ~hold;
    assign mul_granted = |mul_request & ~hold;

endmodule
