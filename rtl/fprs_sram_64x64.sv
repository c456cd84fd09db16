module fprs_sram_64x64 (
    input  logic        clk,
    input  logic        read_enable,
    input  logic [5:0]  read_addr,
    output logic [63:0] read_data,
    input  logic        write_enable,
    input  logic [5:0]  write_addr,
    input  logic [63:0] write_data,
    input  logic [63:0] write_mask,
    input  logic        test_enable
);

    logic read_active;
    logic write_active;

    // in shift the enables carry scan data, so both are held off: no row is written
    // and no row is read and written at one edge.
    assign read_active = read_enable & ~test_enable;
    assign write_active = write_enable & ~test_enable;

    fakeregfile_64x64 u_macro (
        .rclk      (clk),
        .ren_in    (read_active),
        .raddr_in  (read_addr),
        .rdata_out (read_data),
        .wclk      (clk),
        .wen_in    (write_active),
        .waddr_in  (write_addr),
        .wdata_in  (write_data),
        .wmask_in  (write_mask)
    );

endmodule
