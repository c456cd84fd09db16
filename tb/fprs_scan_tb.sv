`timescale 1ns/10ps
module fprs_scan_tb;

  localparam int CHAINS = 16;

  // shift clock
  real period_ns;
  logic clk;
  initial begin
    period_ns = 5.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // block ports
  logic        rst_n, axi_clk_en, axi_rst_n;
  logic        disp_valid, disp_ready;
  logic [7:0]  disp_opcode;
  logic        disp_dst_valid;
  logic [6:0]  disp_dst_tag, disp_src1_tag, disp_src2_tag;
  logic        disp_src1_ready, disp_src2_ready;
  logic [81:0] disp_src1_data, disp_src2_data;
  logic [1:0]  disp_pc, disp_rc;
  logic        add_iss_valid, add_iss_dst_valid;
  logic [7:0]  add_iss_opcode;
  logic [6:0]  add_iss_dst_tag;
  logic [1:0]  add_iss_pc, add_iss_rc;
  logic [81:0] add_iss_src1_data, add_iss_src2_data;
  logic [2:0]  add_iss_src1_class, add_iss_src2_class;
  logic [3:0]  add_iss_latency, mul_iss_latency;
  logic        mul_iss_valid, mul_iss_dst_valid;
  logic [7:0]  mul_iss_opcode;
  logic [6:0]  mul_iss_dst_tag;
  logic [1:0]  mul_iss_pc, mul_iss_rc;
  logic [81:0] mul_iss_src1_data, mul_iss_src2_data;
  logic [2:0]  mul_iss_src1_class, mul_iss_src2_class;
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

  // chain list
  int length [CHAINS];
  int inversions [CHAINS];
  int named [CHAINS];
  int failures;

  task automatic fail(string message);
    $display("FAIL scan %s", message);
    failures++;
  endtask

  task automatic read_chains(string list_file);
    int file;
    int chain;
    string line;

    for (int i = 0; i < CHAINS; i++) begin
      length[i] = -1;
      named[i] = 0;
    end
    file = $fopen(list_file, "r");
    if (file == 0) begin
      fail($sformatf("list: %s can't be read", list_file));
      return;
    end
    chain = -1;
    while ($fgets(line, file)) begin
      int index, flops, inverts;
      string scan_in_name, scan_out_name;
      if (line.len() == 0 || line[0] == "#" || line == "\n")
        continue;
      if ($sscanf(line, "chain %d %s %s %d %d", index, scan_in_name, scan_out_name, flops, inverts) == 5) begin
        chain = -1;
        if (index < 0 || index >= CHAINS) begin
          fail($sformatf("list: chain %0d is beyond the %0d chains", index, CHAINS));
        end else if (length[index] >= 0) begin
          fail($sformatf("chain %0d: listed twice", index));
        end else if (scan_in_name != $sformatf("scan_in[%0d]", index)
                     || scan_out_name != $sformatf("scan_out[%0d]", index)) begin
          fail($sformatf("chain %0d: listed from %s to %s", index, scan_in_name, scan_out_name));
        end else if (flops < 1) begin
          fail($sformatf("chain %0d: listed with %0d flops", index, flops));
        end else begin
          chain = index;
          length[chain] = flops;
          inversions[chain] = inverts;
        end
      end else if (chain >= 0) begin
        named[chain]++;
      end
    end
    $fclose(file);

    for (int i = 0; i < CHAINS; i++) begin
      if (length[i] < 0)
        fail($sformatf("chain %0d: not in the chain list", i));
      else if (named[i] != length[i])
        fail($sformatf("chain %0d: the list gives %0d flops and names %0d", i, length[i], named[i]));
    end
  endtask

  // every chain gets zeros, then ones, each as long as the longest chain, then a
  // pseudo-random stretch of twice that, and zeros again to shift it out
  logic [CHAINS-1:0] stimulus [$];
  logic [CHAINS-1:0] observed [$];

  task automatic make_stimulus(int longest);
    logic [30:0] lfsr [CHAINS];
    for (int i = 0; i < CHAINS; i++)
      lfsr[i] = 31'h1234567 * (i + 1) + 31'h55;
    for (int cycle = 0; cycle < longest; cycle++)
      stimulus.push_back('0);
    for (int cycle = 0; cycle < longest; cycle++)
      stimulus.push_back('1);
    for (int cycle = 0; cycle < 2 * longest + 64; cycle++) begin
      logic [CHAINS-1:0] bits;
      for (int i = 0; i < CHAINS; i++) begin
        bits[i] = lfsr[i][30];
        lfsr[i] = {lfsr[i][29:0], lfsr[i][30] ^ lfsr[i][27]};
      end
      stimulus.push_back(bits);
    end
    for (int cycle = 0; cycle < longest; cycle++)
      stimulus.push_back('0);
  endtask

  // delay and polarity that the observed output does follow, for the report
  function automatic string measured(int chain);
    for (int delay = 1; delay + 64 < observed.size(); delay++) begin
      for (int invert = 0; invert < 2; invert++) begin
        bit agrees = 1'b1;
        for (int cycle = delay; cycle < observed.size() && agrees; cycle++)
          agrees = observed[cycle][chain] === (stimulus[cycle - delay][chain] ^ invert[0]);
        if (agrees)
          return $sformatf("scan_out[%0d] follows scan_in[%0d] by %0d cycles%s", chain, chain, delay,
                           invert ? ", inverted" : "");
      end
    end
    return $sformatf("scan_out[%0d] follows scan_in[%0d] at no delay", chain, chain);
  endfunction

  // shift
  initial begin
    string list_file;
    int longest, shortest, cycles;
    int first_wrong [CHAINS];

    {rst_n, axi_rst_n} = 2'b11;
    axi_clk_en = 1'b0;
    {disp_valid, disp_opcode, disp_dst_valid, disp_dst_tag, disp_src1_tag, disp_src2_tag} = '0;
    {disp_src1_ready, disp_src2_ready, disp_src1_data, disp_src2_data, disp_pc, disp_rc} = '0;
    {add_res_valid, add_res_tag, add_res_data, mul_res_valid, mul_res_tag, mul_res_data} = '0;
    {pipe_hold, ld_wake_valid, ld_wake_tag, ld_valid, ld_tag, ld_data} = '0;
    {s_axi_awvalid, s_axi_awaddr, s_axi_awprot, s_axi_wvalid, s_axi_wdata, s_axi_wstrb} = '0;
    {s_axi_bready, s_axi_arvalid, s_axi_araddr, s_axi_arprot, s_axi_rready} = '0;
    scan_en = 1'b1;
    scan_in = '0;
    failures = 0;

    list_file = "";
    void'($value$plusargs("chains=%s", list_file));
    read_chains(list_file);
    if (failures > 0) begin
      $display("FAIL scan: the chain list is not usable, nothing was shifted");
      $fatal(1);
    end

    longest = 0;
    shortest = length[0];
    for (int i = 0; i < CHAINS; i++) begin
      longest = length[i] > longest ? length[i] : longest;
      shortest = length[i] < shortest ? length[i] : shortest;
      first_wrong[i] = -1;
    end
    make_stimulus(longest);
    cycles = stimulus.size();

    // after rising edge n the last flop of a chain of L holds the bit that was at
    // scan_in before edge n - L + 1, inverted once by each inversion
    observed.push_back('x);
    scan_in = stimulus[0];
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge clk);
      observed.push_back(scan_out);
      if (cycle < cycles)
        scan_in = stimulus[cycle];
      for (int i = 0; i < CHAINS; i++) begin
        if (cycle >= length[i] && first_wrong[i] < 0
            && scan_out[i] !== (stimulus[cycle - length[i]][i] ^ inversions[i][0]))
          first_wrong[i] = cycle;
      end
    end

    for (int i = 0; i < CHAINS; i++) begin
      if (first_wrong[i] >= 0) begin
        logic expected;
        expected = stimulus[first_wrong[i] - length[i]][i] ^ inversions[i][0];
        fail($sformatf("chain %0d: scan_out[%0d] is %b at cycle %0d, expected %b (listed with %0d flops, %0d inversions; %s)",
                       i, i, observed[first_wrong[i]][i], first_wrong[i], expected, length[i], inversions[i],
                       measured(i)));
      end else begin
        $display("scan chain %0d: %0d flops, %0d inversions, shifted %0d cycles", i, length[i], inversions[i], cycles);
      end
    end

    if (failures > 0) begin
      $display("FAIL scan: %0d of %0d chains wrong", failures, CHAINS);
      $fatal(1);
    end
    $display("pass scan: %0d chains of %0d to %0d flops shifted for %0d cycles at %.1f ns", CHAINS, shortest, longest,
             cycles, period_ns);
    $finish;
  end

endmodule
