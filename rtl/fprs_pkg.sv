package fprs_pkg;

    // source states
    localparam logic [1:0] WAITING = 2'd0;
    localparam logic [1:0] WOKEN = 2'd1;
    localparam logic [1:0] LATE = 2'd2;
    localparam logic [1:0] IN_PAYLOAD = 2'd3;

    // producers
    localparam logic [1:0] FROM_ADD = 2'd0;
    localparam logic [1:0] FROM_MUL = 2'd1;
    localparam logic [1:0] FROM_LOAD = 2'd2;

    // window stages in priority order: add age 0 to 3, multiply age 0 to 3, load register.
    localparam int WINDOW_STAGES = 9;
    localparam int WINDOW_ADD = 0;
    localparam int WINDOW_MUL = 4;
    localparam int WINDOW_LOAD = 8;

    // broadcast stages in priority order: add, multiply and load, each at age 0, 1 and 2.
    localparam int BROADCAST_STAGES = 9;
    localparam int BROADCAST_MUL = 3;
    localparam int BROADCAST_LOAD = 6;

    // crossbar picks are one-hot: the payload data register, then the nine window stages.
    localparam int PICKS = 10;
    localparam int PICK_PAYLOAD = 0;
    localparam int PICK_WINDOW = 1;

endpackage
