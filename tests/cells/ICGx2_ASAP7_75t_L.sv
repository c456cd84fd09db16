// the kit's clock gate with its functional enable held at 0, so that in shift
// a gate passes the clock only where its test enable is on scan_en
module ICGx2_ASAP7_75t_L (
    output logic GCLK,
    input  logic ENA,
    input  logic SE,
    input  logic CLK
);

    logic enable_latch;

    always_latch begin
        if (!CLK)
            enable_latch = SE;
    end

    assign GCLK = CLK && enable_latch;

endmodule
