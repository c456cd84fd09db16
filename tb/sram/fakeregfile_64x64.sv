module fakeregfile_64x64 (
    output logic [63:0] rdata_out,
    input  logic [5:0]  raddr_in,
    input  logic        ren_in,
    input  logic        rclk,
    input  logic [5:0]  waddr_in,
    input  logic [63:0] wdata_in,
    input  logic [63:0] wmask_in,
    input  logic        wen_in,
    input  logic        wclk
);

    logic [63:0] memory [64];
    logic [63:0] read_q;
    logic [63:0] unread;
    logic        unknown;
    logic        armed;

    // a four-state simulator keeps the x, a two-state one reads all ones instead
    initial begin
        unknown = 1'bx;
        unread = $isunknown(unknown) ? 64'hx : {64{1'b1}};
        armed = 1'b0;
    end

    always @(posedge wclk) begin
        if ($isunknown(wen_in) || (wen_in && $isunknown(waddr_in))) begin
            for (int i = 0; i < 64; i++)
                memory[i] <= 64'hx;
        end else if (wen_in) begin
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    // rclk and wclk are one net in the design, so both ports act at this edge
    // from a random start the ports carry junk until the block's reset has acted, and a
    // reset block neither reads nor writes, so the check waits for such an edge.
    always @(posedge rclk) begin
        if (ren_in === 1'b0 && wen_in === 1'b0)
            armed <= 1'b1;
        if (armed && ren_in && wen_in && raddr_in == waddr_in)
            $error("read and write of address %0d at one edge", raddr_in);
        if (ren_in === 1'b1 && !$isunknown(raddr_in))
            read_q <= memory[raddr_in];
        else if (ren_in === 1'b0)
            read_q <= unread;
        else
            read_q <= 64'hx;
    end

    assign rdata_out = read_q;

endmodule
