module fprs_reset_sync (
    input  logic clk,
    input  logic reset_in_n,
    output logic reset_out_n
);

    logic stage1_q;
    logic stage2_q;

    always_ff @(posedge clk) begin
        stage1_q <= reset_in_n;
        stage2_q <= stage1_q;
    end

    assign reset_out_n = stage2_q;

endmodule
