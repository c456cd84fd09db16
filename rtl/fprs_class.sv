module fprs_class (
    input  logic [81:0] operand,
    output logic [2:0]  operand_class
);

    logic empty;
    logic exponent_zero;
    logic exponent_ones;
    logic integer_bit;
    logic quiet_bit;
    logic low_fraction_zero;
    logic significand_zero;

    assign empty = &operand[81:80];
    assign exponent_zero = ~|operand[78:64];
    assign exponent_ones = &operand[78:64];
    assign integer_bit = operand[63];
    assign quiet_bit = operand[62];
    assign low_fraction_zero = ~|operand[61:0];
    assign significand_zero = ~integer_bit & ~quiet_bit & low_fraction_zero;

    always_comb begin
        if (empty)
            operand_class = 3'd7;
        else if (exponent_zero)
            operand_class = significand_zero ? 3'd0 : 3'd2;
        else if (!exponent_ones)
            operand_class = integer_bit ? 3'd1 : 3'd3;
        else if (!integer_bit)
            operand_class = 3'd3;
        else if (quiet_bit)
            operand_class = 3'd5;
        else if (low_fraction_zero)
            operand_class = 3'd4;
        else
            operand_class = 3'd6;
    end

endmodule
