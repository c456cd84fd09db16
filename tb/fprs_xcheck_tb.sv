module fprs_xcheck_tb;

  logic        clk, rst_n, axi_clk_en, axi_rst_n;
  logic        disp_valid, disp_ready;
  logic [7:0]  disp_opcode;
  logic        disp_dst_valid;
  logic [6:0]  disp_dst_tag, disp_src1_tag, disp_src2_tag;
  logic        disp_src1_ready, disp_src2_ready;
  logic [81:0] disp_src1_data, disp_src2_data;
  logic [1:0]  disp_pc, disp_rc;
  logic        add_iss_valid, add_iss_dst_valid, mul_iss_valid, mul_iss_dst_valid;
  logic [7:0]  add_iss_opcode, mul_iss_opcode;
  logic [6:0]  add_iss_dst_tag, mul_iss_dst_tag;
  logic [1:0]  add_iss_pc, add_iss_rc, mul_iss_pc, mul_iss_rc;
  logic [81:0] add_iss_src1_data, add_iss_src2_data, mul_iss_src1_data, mul_iss_src2_data;
  logic [2:0]  add_iss_src1_class, add_iss_src2_class, mul_iss_src1_class, mul_iss_src2_class;
  logic [3:0]  add_iss_latency, mul_iss_latency;
  logic        add_res_valid, mul_res_valid;
  logic [6:0]  add_res_tag, mul_res_tag;
  logic [81:0] add_res_data, mul_res_data;
  logic        pipe_hold;
  logic        ld_wake_valid, ld_valid, ld_hold;
  logic [6:0]  ld_wake_tag, ld_tag;
  logic [81:0] ld_data;
  logic        s_axi_awvalid, s_axi_awready, s_axi_wvalid, s_axi_wready;
  logic [11:0] s_axi_awaddr, s_axi_araddr;
  logic [2:0]  s_axi_awprot, s_axi_arprot;
  logic [31:0] s_axi_wdata, s_axi_rdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid, s_axi_bready, s_axi_arvalid, s_axi_arready, s_axi_rvalid, s_axi_rready;
  logic [1:0]  s_axi_bresp, s_axi_rresp;
  logic        scan_en;
  logic [15:0] scan_in, scan_out;

  fprs dut (.*);

  real period_ns;
  int reset_cycles;
  int cycle;
  int checked_from;
  int unknown_cycles;
  int issued;
  logic finished;

  initial begin
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // pipes: results return on the result port after the latency on the operand port
  logic add_slot_valid [9], mul_slot_valid [9];
  logic [6:0] add_slot_tag [9], mul_slot_tag [9];

  // control outputs sampled at the end of every cycle once the reset has acted
  always @(posedge clk) begin
    logic [15:0] control;
    cycle++;
    control = {disp_ready, pipe_hold, ld_hold, add_iss_valid, mul_iss_valid, add_iss_latency, mul_iss_latency,
               s_axi_awready, s_axi_wready, s_axi_arready};
    if (checked_from >= 0 && cycle >= checked_from && !finished) begin
      if ($isunknown({control, s_axi_bvalid, s_axi_rvalid})) begin
        unknown_cycles++;
        if (unknown_cycles <= 4)
          $display("cycle %0d: unknown control output: disp_ready %b pipe_hold %b ld_hold %b add_iss_valid %b mul_iss_valid %b add_iss_latency %h mul_iss_latency %h awready %b wready %b arready %b bvalid %b rvalid %b",
                   cycle, disp_ready, pipe_hold, ld_hold, add_iss_valid, mul_iss_valid, add_iss_latency, mul_iss_latency,
                   s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid);
      end
    end

    // pipes stand still in a held cycle
    if (pipe_hold !== 1'b1) begin
      for (int k = 0; k < 8; k++) begin
        add_slot_valid[k] = add_slot_valid[k + 1];
        add_slot_tag[k] = add_slot_tag[k + 1];
        mul_slot_valid[k] = mul_slot_valid[k + 1];
        mul_slot_tag[k] = mul_slot_tag[k + 1];
      end
      add_slot_valid[8] = 1'b0;
      mul_slot_valid[8] = 1'b0;
      if (add_iss_valid === 1'b1) begin
        issued++;
        if (add_iss_dst_valid === 1'b1 && add_iss_latency >= 4'd2 && add_iss_latency <= 4'd8) begin
          add_slot_valid[add_iss_latency - 4'd1] = 1'b1;
          add_slot_tag[add_iss_latency - 4'd1] = add_iss_dst_tag;
        end
      end
      if (mul_iss_valid === 1'b1) begin
        issued++;
        if (mul_iss_dst_valid === 1'b1 && mul_iss_latency >= 4'd2 && mul_iss_latency <= 4'd8) begin
          mul_slot_valid[mul_iss_latency - 4'd1] = 1'b1;
          mul_slot_tag[mul_iss_latency - 4'd1] = mul_iss_dst_tag;
        end
      end
    end
    add_res_valid <= add_slot_valid[0] && pipe_hold === 1'b0;
    add_res_tag <= add_slot_tag[0];
    add_res_data <= {2'b00, 1'b0, 15'h3fff, 1'b1, 56'd0, add_slot_tag[0]};
    mul_res_valid <= mul_slot_valid[0] && pipe_hold === 1'b0;
    mul_res_tag <= mul_slot_tag[0];
    mul_res_data <= {2'b00, 1'b1, 15'h3fff, 1'b1, 56'd0, mul_slot_tag[0]};
    axi_clk_en <= !axi_clk_en;
  end

  // dispatch: independent micro-ops with both sources ready, taken when disp_ready is high
  logic traffic;
  logic [6:0] next_tag;
  always @(posedge clk) begin
    if (disp_valid && disp_ready === 1'b1) next_tag <= next_tag + 7'd1;
    disp_valid <= traffic && ($urandom % 100) < 80;
    disp_opcode <= {1'($urandom), 4'd0, 3'($urandom)};
    disp_dst_valid <= ($urandom % 100) < 70;
    disp_dst_tag <= disp_valid && disp_ready === 1'b1 ? next_tag + 7'd1 : next_tag;
    disp_src1_tag <= 7'($urandom);
    disp_src2_tag <= 7'($urandom);
    disp_src1_ready <= 1'b1;
    disp_src2_ready <= 1'b1;
    disp_src1_data <= {2'b00, 1'($urandom), 15'h4000, 1'b1, 31'($urandom), 32'($urandom)};
    disp_src2_data <= {2'b00, 1'($urandom), 15'h3ffe, 1'b1, 31'($urandom), 32'($urandom)};
    disp_pc <= 2'($urandom);
    disp_rc <= 2'($urandom);
  end

  // control port: one access at a time, driven at the axi_clk edges
  task automatic axi_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    int limit;
    while (axi_clk_en !== 1'b1) @(posedge clk);
    @(posedge clk);
    if (write) begin
      s_axi_awvalid <= 1'b1;
      s_axi_awaddr <= address;
      s_axi_wvalid <= 1'b1;
      s_axi_wdata <= data;
      s_axi_wstrb <= 4'hf;
    end else begin
      s_axi_arvalid <= 1'b1;
      s_axi_araddr <= address;
    end
    limit = 0;
    forever begin
      while (axi_clk_en !== 1'b1) @(posedge clk);
      @(posedge clk);
      if (s_axi_awready === 1'b1) s_axi_awvalid <= 1'b0;
      if (s_axi_wready === 1'b1) s_axi_wvalid <= 1'b0;
      if (s_axi_arready === 1'b1) s_axi_arvalid <= 1'b0;
      if ((write && s_axi_bvalid === 1'b1) || (!write && s_axi_rvalid === 1'b1)) break;
      limit++;
      if (limit > 50) break;
    end
  endtask

  task automatic hold_resets(input int core_cycles, input int axi_cycles);
    fork
      begin
        rst_n = 1'b0;
        repeat (core_cycles) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        axi_rst_n = 1'b0;
        repeat (axi_cycles) @(negedge clk);
        axi_rst_n = 1'b1;
      end
    join
  endtask

  initial begin
    cycle = 0;
    checked_from = -1;
    unknown_cycles = 0;
    issued = 0;
    finished = 1'b0;
    traffic = 1'b0;
    next_tag = 7'd16;
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 16;
    for (int k = 0; k < 9; k++) begin
      add_slot_valid[k] = 1'b0;
      mul_slot_valid[k] = 1'b0;
      add_slot_tag[k] = 7'd0;
      mul_slot_tag[k] = 7'd0;
    end
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    axi_clk_en = 1'b0;
    disp_valid = 1'b0;
    add_res_valid = 1'b0;
    add_res_tag = 7'd0;
    add_res_data = 82'd0;
    mul_res_valid = 1'b0;
    mul_res_tag = 7'd0;
    mul_res_data = 82'd0;
    ld_wake_valid = 1'b0;
    ld_wake_tag = 7'd0;
    ld_valid = 1'b0;
    ld_tag = 7'd0;
    ld_data = 82'd0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = 12'd0;
    s_axi_awprot = 3'd0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = 32'd0;
    s_axi_wstrb = 4'd0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 12'd0;
    s_axi_arprot = 3'd0;
    s_axi_rready = 1'b1;
    scan_en = 1'b0;
    scan_in = 16'd0;

    // both resets from the unknown start, then checked from the first cycle after their release
    @(negedge clk);
    if (reset_cycles > 0) hold_resets(reset_cycles, reset_cycles);
    else repeat (16) @(negedge clk);
    checked_from = cycle + 1;

    // traffic on both interfaces, a latency change and a second reset of each domain
    repeat (30) @(negedge clk);
    traffic = 1'b1;
    axi_access(1'b0, 12'h000, 32'd0);
    axi_access(1'b1, 12'h010, 32'd7);
    axi_access(1'b1, 12'h014, 32'd2);
    axi_access(1'b0, 12'h018, 32'd0);
    repeat (200) @(negedge clk);
    hold_resets(2, 8);
    repeat (40) @(negedge clk);
    axi_access(1'b1, 12'h008, 32'd3);
    axi_access(1'b0, 12'h024, 32'd0);
    repeat (200) @(negedge clk);
    traffic = 1'b0;
    repeat (40) @(negedge clk);

    finished = 1'b1;
    $display("xcheck: checked cycles %0d to %0d, %0d micro-ops issued, %0d cycles with an unknown control output",
             checked_from, cycle, issued, unknown_cycles);
    if (unknown_cycles > 0) begin
      $display("BENCH FAIL: control outputs unknown after reset");
      $error("control outputs unknown after reset");
    end else if (issued == 0) begin
      $display("BENCH FAIL: no micro-op issued");
      $error("no micro-op issued");
    end else
      $display("BENCH PASS");
    $finish;
  end

  initial begin
    #(20us);
    $display("BENCH FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
