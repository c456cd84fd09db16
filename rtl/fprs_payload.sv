module fprs_payload (
    input  logic        clk,
    input  logic        reset,
    input  logic        test_enable,

    // full-row write of a new entry
    input  logic        entry_write,
    input  logic [5:0]  entry_address,
    input  logic [63:0] entry_p0,
    input  logic [63:0] entry_p1,
    input  logic [63:0] entry_p2,

    // masked write of one captured source
    input  logic        capture_write,
    input  logic [5:0]  capture_address,
    input  logic        capture_second,
    input  logic [81:0] capture_operand,

    input  logic        add_read_enable,
    input  logic [5:0]  add_read_address,
    output logic [63:0] add_read_p0,
    output logic [63:0] add_read_p1,
    output logic [63:0] add_read_p2,
    input  logic        mul_read_enable,
    input  logic [5:0]  mul_read_address,
    output logic [63:0] mul_read_p0,
    output logic [63:0] mul_read_p1,
    output logic [63:0] mul_read_p2
);

    localparam logic [63:0] FIELD_FIRST = {46'd0, {18{1'b1}}};
    localparam logic [63:0] FIELD_SECOND = {28'd0, {18{1'b1}}, 18'd0};

    logic [5:0]  write_address;
    logic        write_p0;
    logic        write_p1;
    logic        write_p2;
    logic [63:0] data_p0;
    logic [63:0] data_p1;
    logic [63:0] data_p2;
    logic [63:0] mask_p2;

    // write port, shared by both copies
    assign write_address = capture_write ? capture_address : entry_address;
    assign write_p0 = entry_write | (capture_write & ~capture_second);
    assign write_p1 = entry_write | (capture_write & capture_second);
    assign write_p2 = entry_write | capture_write;
    assign data_p0 = capture_write ? capture_operand[63:0] : entry_p0;
    assign data_p1 = capture_write ? capture_operand[63:0] : entry_p1;
    assign data_p2 = capture_write ? {28'd0, capture_operand[81:64], capture_operand[81:64]} : entry_p2;
    assign mask_p2 = capture_write ? (capture_second ? FIELD_SECOND : FIELD_FIRST) : '1;

    // copy 0, add pipe
    fprs_sram_64x64 u_ram_c0_p0 (
        .clk          (clk),
        .read_enable  (add_read_enable),
        .read_addr    (add_read_address),
        .read_data    (add_read_p0),
        .write_enable (write_p0),
        .write_addr   (write_address),
        .write_data   (data_p0),
        .write_mask   ('1),
        .test_enable  (test_enable)
    );

    fprs_sram_64x64 u_ram_c0_p1 (
        .clk          (clk),
        .read_enable  (add_read_enable),
        .read_addr    (add_read_address),
        .read_data    (add_read_p1),
        .write_enable (write_p1),
        .write_addr   (write_address),
        .write_data   (data_p1),
        .write_mask   ('1),
        .test_enable  (test_enable)
    );

    fprs_sram_64x64 u_ram_c0_p2 (
        .clk          (clk),
        .read_enable  (add_read_enable),
        .read_addr    (add_read_address),
        .read_data    (add_read_p2),
        .write_enable (write_p2),
        .write_addr   (write_address),
        .write_data   (data_p2),
        .write_mask   (mask_p2),
        .test_enable  (test_enable)
    );

    // copy 1, multiply pipe
    fprs_sram_64x64 u_ram_c1_p0 (
        .clk          (clk),
        .read_enable  (mul_read_enable),
        .read_addr    (mul_read_address),
        .read_data    (mul_read_p0),
        .write_enable (write_p0),
        .write_addr   (write_address),
        .write_data   (data_p0),
        .write_mask   ('1),
        .test_enable  (test_enable)
    );

    fprs_sram_64x64 u_ram_c1_p1 (
        .clk          (clk),
        .read_enable  (mul_read_enable),
        .read_addr    (mul_read_address),
        .read_data    (mul_read_p1),
        .write_enable (write_p1),
        .write_addr   (write_address),
        .write_data   (data_p1),
        .write_mask   ('1),
        .test_enable  (test_enable)
    );

    fprs_sram_64x64 u_ram_c1_p2 (
        .clk          (clk),
        .read_enable  (mul_read_enable),
        .read_addr    (mul_read_address),
        .read_data    (mul_read_p2),
        .write_enable (write_p2),
        .write_addr   (write_address),
        .write_data   (data_p2),
        .write_mask   (mask_p2),
        .test_enable  (test_enable)
    );

    one_write: assert property (@(posedge clk)
        (reset !== 1'b0) || !entry_write || !capture_write)
        else $error("entry write and capture write in one cycle");

    add_read_not_captured: assert property (@(posedge clk)
        (reset !== 1'b0) || !add_read_enable || !capture_write || add_read_address != capture_address)
        else $error("add pipe reads an entry with a capture write pending");

    mul_read_not_captured: assert property (@(posedge clk)
        (reset !== 1'b0) || !mul_read_enable || !capture_write || mul_read_address != capture_address)
        else $error("multiply pipe reads an entry with a capture write pending");

endmodule
