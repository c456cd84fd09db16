module fprs_tb;

  localparam int ADD = 0;
  localparam int MUL = 1;
  localparam int ARCH = 16;
  localparam int TAGS = 128;
  localparam int IDS = 2048;
  localparam logic [1:0] CORE_RUN = 2'd0;
  localparam logic [1:0] CORE_STOP = 2'd1;
  localparam logic [1:0] CORE_RESET = 2'd2;
  localparam logic [1:0] CORE_QUIET = 2'd3;
  localparam logic [1:0] AXI_RUN = 2'd0;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // clock
  real period_ns;
  logic clk;
  initial begin
    period_ns = 1.111;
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

  // model outputs
  logic        m_disp_ready, m_pipe_hold, m_ld_hold;
  logic        m_add_iss_valid, m_add_iss_dst_valid, m_mul_iss_valid, m_mul_iss_dst_valid;
  logic [7:0]  m_add_iss_opcode, m_mul_iss_opcode;
  logic [6:0]  m_add_iss_dst_tag, m_mul_iss_dst_tag;
  logic [1:0]  m_add_iss_pc, m_add_iss_rc, m_mul_iss_pc, m_mul_iss_rc;
  logic [81:0] m_add_iss_src1_data, m_add_iss_src2_data, m_mul_iss_src1_data, m_mul_iss_src2_data;
  logic [2:0]  m_add_iss_src1_class, m_add_iss_src2_class, m_mul_iss_src1_class, m_mul_iss_src2_class;
  logic [3:0]  m_add_iss_latency, m_mul_iss_latency;
  logic        m_s_axi_awready, m_s_axi_wready, m_s_axi_arready, m_s_axi_bvalid, m_s_axi_rvalid;
  logic [1:0]  m_s_axi_bresp, m_s_axi_rresp;
  logic [31:0] m_s_axi_rdata;
  logic [15:0] m_scan_out;

  fprs dut (.*);

  fprs_model model (
    .clk, .rst_n, .axi_clk_en, .axi_rst_n,
    .disp_valid, .disp_ready(m_disp_ready), .disp_opcode, .disp_dst_valid, .disp_dst_tag,
    .disp_src1_tag, .disp_src1_ready, .disp_src1_data, .disp_src2_tag, .disp_src2_ready, .disp_src2_data,
    .disp_pc, .disp_rc,
    .add_iss_valid(m_add_iss_valid), .add_iss_opcode(m_add_iss_opcode),
    .add_iss_dst_valid(m_add_iss_dst_valid), .add_iss_dst_tag(m_add_iss_dst_tag),
    .add_iss_pc(m_add_iss_pc), .add_iss_rc(m_add_iss_rc),
    .add_iss_src1_data(m_add_iss_src1_data), .add_iss_src2_data(m_add_iss_src2_data),
    .add_iss_src1_class(m_add_iss_src1_class), .add_iss_src2_class(m_add_iss_src2_class),
    .add_iss_latency(m_add_iss_latency),
    .mul_iss_valid(m_mul_iss_valid), .mul_iss_opcode(m_mul_iss_opcode),
    .mul_iss_dst_valid(m_mul_iss_dst_valid), .mul_iss_dst_tag(m_mul_iss_dst_tag),
    .mul_iss_pc(m_mul_iss_pc), .mul_iss_rc(m_mul_iss_rc),
    .mul_iss_src1_data(m_mul_iss_src1_data), .mul_iss_src2_data(m_mul_iss_src2_data),
    .mul_iss_src1_class(m_mul_iss_src1_class), .mul_iss_src2_class(m_mul_iss_src2_class),
    .mul_iss_latency(m_mul_iss_latency),
    .add_res_valid, .add_res_tag, .add_res_data, .mul_res_valid, .mul_res_tag, .mul_res_data,
    .pipe_hold(m_pipe_hold),
    .ld_wake_valid, .ld_wake_tag, .ld_valid, .ld_tag, .ld_data, .ld_hold(m_ld_hold),
    .s_axi_awvalid, .s_axi_awready(m_s_axi_awready), .s_axi_awaddr, .s_axi_awprot,
    .s_axi_wvalid, .s_axi_wready(m_s_axi_wready), .s_axi_wdata, .s_axi_wstrb,
    .s_axi_bvalid(m_s_axi_bvalid), .s_axi_bready, .s_axi_bresp(m_s_axi_bresp),
    .s_axi_arvalid, .s_axi_arready(m_s_axi_arready), .s_axi_araddr, .s_axi_arprot,
    .s_axi_rvalid(m_s_axi_rvalid), .s_axi_rready, .s_axi_rdata(m_s_axi_rdata), .s_axi_rresp(m_s_axi_rresp),
    .scan_en, .scan_in, .scan_out(m_scan_out)
  );

  // run control
  string test_name;
  int seed;
  int cycle;
  int max_cycles;
  logic finished;
  logic compare_core, compare_axi;
  logic sync_after_reset;
  int mismatches;
  logic trace, keep_going;
  int errors;

  task automatic fail(input string message);
    if (!finished) begin
      $display("BENCH FAIL: %s (cycle %0d)", message, cycle);
      finished = 1'b1;
      $finish;
    end
  endtask

  task automatic check(input logic condition, input string message);
    if (!condition && !finished) begin
      errors++;
      if (errors <= 10) $display("check failed at cycle %0d: %s", cycle, message);
      fail(message);
    end
  endtask

  // random numbers of the bench's own, so that a run repeats from its seed alone
  logic [63:0] prng;

  function automatic logic [31:0] random32();
    prng ^= prng << 13;
    prng ^= prng >> 7;
    prng ^= prng << 17;
    return prng[63:32];
  endfunction

  function automatic logic chance(input int percent);
    return int'(random32() % 100) < percent;
  endfunction

  function automatic int random_range(input int low, input int high);
    if (high <= low) return low;
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic logic [81:0] random_operand();
    logic [63:0] significand;
    logic [14:0] exponent;
    logic sign;
    int kind;
    significand = {random32(), random32()};
    exponent = 15'(random32());
    sign = random32() >> 31;
    kind = int'(random32() % 20);
    case (kind)
      0: return {2'b01, sign, 15'd0, 64'd0};
      1: return {2'b10, sign, 15'd0, 1'b0, significand[62:1], 1'b1};
      2: return {2'b10, sign, 15'h7fff, 64'h8000_0000_0000_0000};
      3: return {2'b10, sign, 15'h7fff, 2'b11, significand[61:0]};
      4: return {2'b10, sign, 15'h7fff, 2'b10, significand[61:1], 1'b1};
      5: return {2'b11, sign, exponent, significand};
      6: return {2'b10, sign, exponent == 15'h7fff ? 15'h4000 : exponent | 15'd1, 1'b0, significand[62:0]};
      7: return {2'b10, sign, 15'h7fff, 1'b0, significand[62:0]};
      default: return {2'b00, sign, exponent == 15'h7fff ? 15'h3fff : exponent | 15'd1, 1'b1, significand[62:0]};
    endcase
  endfunction

  // what the pipes compute: a fixed function of opcode and operands
  function automatic logic [81:0] result_of(input logic [7:0] opcode, input logic [81:0] a, input logic [81:0] b);
    logic [81:0] mixed;
    case (opcode[2:0])
      3'd0: return a;
      3'd1: return b;
      3'd2: return {a[81:64], b[63:0]};
      default: begin
        mixed = a ^ {b[40:0], b[81:41]} ^ {opcode, 10'd0, opcode, 56'ha5_a5a5_a5a5_a5a5};
        mixed = mixed + {b[63:0], a[81:64]};
        return mixed;
      end
    endcase
  endfunction

  function automatic logic [2:0] class_of(input logic [81:0] value);
    logic empty_tag, exponent_zero, exponent_max, integer_bit, fraction_zero;
    empty_tag = value[81:80] == 2'b11;
    exponent_zero = value[78:64] == 15'd0;
    exponent_max = value[78:64] == 15'h7fff;
    integer_bit = value[63];
    fraction_zero = value[62:0] == 63'd0;
    if (empty_tag) return 3'd7;
    if (exponent_zero && !integer_bit && fraction_zero) return 3'd0;
    if (exponent_zero) return 3'd2;
    if (!integer_bit) return 3'd3;
    if (!exponent_max) return 3'd1;
    if (fraction_zero) return 3'd4;
    if (value[62]) return 3'd5;
    return 3'd6;
  endfunction

  // traffic settings
  int p_valid, p_mul, p_dst, p_one_source, p_load, p_chain, p_fanout;
  int fanout_min, fanout_max, fanout_pipe;
  int load_delay_min, load_delay_max, p_announce;
  int tag_pool;
  int p_late_dispatch;
  int arch_count;
  logic lifo, early_ready, rename_enable, hold_valid_high, early_reuse;
  int p_axi_random, p_bready, p_rready, axi_delay_max;

  task automatic default_settings();
    p_valid = 100;
    p_mul = 45;
    p_dst = 90;
    p_one_source = 20;
    p_load = 15;
    p_chain = 40;
    p_fanout = 0;
    fanout_min = 5;
    fanout_max = 10;
    fanout_pipe = -1;
    load_delay_min = 0;
    load_delay_max = 6;
    p_announce = 80;
    tag_pool = TAGS;
    p_late_dispatch = 0;
    arch_count = 8;
    lifo = 1'b0;
    early_ready = 1'b0;
    rename_enable = 1'b1;
    hold_valid_high = 1'b0;
    p_axi_random = 0;
    p_bready = 80;
    p_rready = 80;
    axi_delay_max = 3;
  endtask

  // rename
  logic [6:0] arch_map [ARCH];
  logic [81:0] tag_value [TAGS];
  logic tag_known [TAGS];
  logic tag_mapped [TAGS];
  logic tag_is_load [TAGS];
  int tag_taken [TAGS];
  int tag_offset [TAGS];
  int tag_taken_unheld [TAGS];
  int unheld_count;
  int free_tags [$];
  int epoch;
  int next_id;
  int last_dst_arch, recent_dst_arch;
  int fanout_left, fanout_arch;

  logic rec_valid [IDS];
  logic rec_issued [IDS];
  logic rec_pipe [IDS];
  logic rec_dst_valid [IDS];
  logic [6:0] rec_dst_tag [IDS];
  logic [81:0] rec_operand [IDS][2];
  logic [81:0] rec_result [IDS];
  int rec_accepted [IDS];
  int outstanding;
  int accepted_total, issued_total;

  // loads waiting for the load unit, and its four stages (announce at 0, data at 3)
  int loads_pending [$];
  int load_ready_at [TAGS];
  logic [81:0] load_value [TAGS];
  logic load_stage_valid [4];
  logic [6:0] load_stage_tag [4];

  // the micro-op on the dispatch port
  logic present;
  int present_id;
  logic [7:0] present_opcode;
  logic present_dst_valid;
  logic [6:0] present_dst_tag;
  logic [6:0] present_tag [2];
  logic present_used [2];
  logic [81:0] present_operand [2];
  int present_dst_arch;
  logic present_pipe;
  int present_wait_tag;
  int present_wait_age;

  // micro-ops set up by a directed test, presented ahead of the rename's own. A source of -1 is
  // none (ready, data zero), and so is a destination of -1.
  typedef struct {
    logic pipe;
    int source;
    int dst;
  } prepared_t;
  prepared_t prepared [$];
  int prepared_ids [$];

  task automatic free_tag(input int tag);
    if (lifo) free_tags.push_back(tag);
    else free_tags.push_front(tag);
  endtask

  task automatic rename_reset();
    free_tags.delete();
    for (int t = 0; t < TAGS; t++) begin
      tag_known[t] = 1'b1;
      tag_mapped[t] = 1'b0;
      tag_is_load[t] = 1'b0;
      tag_taken[t] = -100;
      tag_taken_unheld[t] = -100;
      tag_offset[t] = 3;
      tag_value[t] = random_operand();
    end
    for (int a = 0; a < ARCH; a++) begin
      arch_map[a] = 7'(a);
      tag_mapped[a] = 1'b1;
    end
    for (int t = ARCH; t < tag_pool; t++) free_tag(t);
    for (int id = 0; id < IDS; id++) rec_valid[id] = 1'b0;
    outstanding = 0;
    present = 1'b0;
    present_wait_tag = -1;
    for (int i = 0; i < 2; i++) begin
      present_used[i] = 1'b0;
      present_tag[i] = 7'd0;
    end
    last_dst_arch = 0;
    recent_dst_arch = 0;
    fanout_left = 0;
    loads_pending.delete();
    for (int k = 0; k < 4; k++) load_stage_valid[k] = 1'b0;
    epoch++;
  endtask

  task automatic unmap(input int tag);
    tag_mapped[tag] = 1'b0;
    if (tag_known[tag]) free_tag(tag);
  endtask

  function automatic int pick_arch();
    if (fanout_left > 0) return fanout_arch;
    if (chance(p_chain)) return last_dst_arch;
    return int'(random32() % arch_count);
  endfunction

  // the insertion-valid bits are cleared only by micro-ops accepted on the dispatch port, so
  // a load is given a tag only once the tag's old value has left the window.
  task automatic create_load(input int into = -1);
    int arch, tag, index;
    index = -1;
    for (int k = 0; k < free_tags.size(); k++) begin
      int candidate;
      candidate = lifo ? free_tags[free_tags.size() - 1 - k] : free_tags[k];
      if (unheld_count - tag_taken_unheld[candidate] >= 5) begin
        index = lifo ? free_tags.size() - 1 - k : k;
        break;
      end
    end
    if (index < 0) return;
    if (into >= 0) arch = into;
    else arch = int'(random32() % arch_count);
    tag = free_tags[index];
    free_tags.delete(index);
    unmap(int'(arch_map[arch]));
    arch_map[arch] = 7'(tag);
    tag_mapped[tag] = 1'b1;
    tag_known[tag] = 1'b0;
    tag_is_load[tag] = 1'b1;
    tag_value[tag] = random_operand();
    load_value[tag] = tag_value[tag];
    load_ready_at[tag] = cycle + random_range(load_delay_min, load_delay_max);
    loads_pending.push_back(tag);
    last_dst_arch = arch;
  endtask

  // scripted micro-ops: a slow load into arch 15 (L, or l for a shorter one), its consumers (C), a
  // producer into arch 14 from arch 13 on the add or multiply pipe (P, M) or from arch 15 (p, m),
  // consumers of arch 14 on either pipe (Y), on the add pipe (A) or on the multiply pipe (B), and
  // consumers of both arch 15 and arch 14 (D), the same presented just as arch 14 is broadcast (E),
  // the same after a load into arch 14 (F), and a load into arch 14 read by both sources of a
  // consumer that is presented as the load is broadcast (G)
  byte script [$];

  task automatic create_slow_load(input int delay);
    create_load(15);
    if (last_dst_arch == 15) load_ready_at[int'(arch_map[15])] = cycle + delay;
  endtask

  task automatic present_prepared();
    prepared_t uop;
    int id;
    id = next_id;
    if (rec_valid[id]) return;
    uop = prepared.pop_front();
    present_pipe = uop.pipe;
    present_opcode = {uop.pipe, 7'(id >> 4)};
    present_used[0] = uop.source >= 0;
    present_tag[0] = 7'(uop.source >= 0 ? uop.source : 0);
    present_operand[0] = uop.source >= 0 ? tag_value[uop.source] : 82'd0;
    present_used[1] = 1'b0;
    present_tag[1] = 7'd0;
    present_operand[1] = 82'd0;
    present_wait_tag = -1;
    present_dst_valid = uop.dst >= 0;
    present_dst_tag = 7'(uop.dst >= 0 ? uop.dst : 0);
    present_dst_arch = -1;
    if (uop.dst >= 0) begin
      tag_known[uop.dst] = 1'b0;
      tag_is_load[uop.dst] = 1'b0;
      tag_value[uop.dst] = result_of(present_opcode, present_operand[0], 82'd0);
    end
    present_id = id;
    prepared_ids.push_back(id);
    next_id = (next_id + 1) % IDS;
    present = 1'b1;
  endtask

  // the next micro-op for the dispatch port
  task automatic generate_uop();
    int id, arch, tag;
    logic start_fanout, start_load, late_dispatch, producer, two_sources;
    logic pipe;
    logic [81:0] value [2];
    byte step;
    if (prepared.size() > 0) begin
      present_prepared();
      return;
    end
    if (!rename_enable) return;
    id = next_id;
    if (rec_valid[id]) return;
    step = script.size() > 0 ? script[0] : 8'd0;
    if (step == "L" || step == "l") begin
      void'(script.pop_front());
      create_slow_load(step == "L" ? 150 : 40);
      step = script.size() > 0 ? script[0] : 8'd0;
    end
    if (step == "F" || step == "G") begin
      create_load(14);
      step = step == "F" ? "E" : "G";
    end
    if (step != 0) begin
      int source_arch;
      void'(script.pop_front());
      producer = step == "P" || step == "M" || step == "p" || step == "m";
      two_sources = step == "D" || step == "E" || step == "G";
      source_arch = step == "C" || step == "D" || step == "E" || step == "p" || step == "m" ? 15 : step == "P" || step == "M" ? 13 : 14;
      if (producer || step == "A" || step == "B") present_pipe = step == "M" || step == "m" || step == "B";
      else present_pipe = chance(50);
      present_opcode = {present_pipe, 7'(id >> 4)};
      present_used[0] = 1'b1;
      present_used[1] = two_sources;
      present_tag[0] = arch_map[source_arch];
      present_tag[1] = two_sources ? arch_map[14] : 7'd0;
      present_operand[0] = tag_value[present_tag[0]];
      present_operand[1] = two_sources ? tag_value[present_tag[1]] : 82'd0;
      present_wait_tag = -1;
      present_wait_age = random_range(-2, 0);
      if ((step == "E" || step == "G") && !tag_known[present_tag[1]]) present_wait_tag = int'(present_tag[1]);
      present_dst_valid = producer && free_tags.size() > 0;
      present_dst_tag = 7'd0;
      if (present_dst_valid) begin
        tag = lifo ? free_tags.pop_back() : free_tags.pop_front();
        unmap(int'(arch_map[14]));
        arch_map[14] = 7'(tag);
        tag_mapped[tag] = 1'b1;
        tag_known[tag] = 1'b0;
        tag_is_load[tag] = 1'b0;
        tag_value[tag] = result_of(present_opcode, present_operand[0], 82'd0);
        present_dst_tag = 7'(tag);
      end
      present_id = id;
      next_id = (next_id + 1) % IDS;
      present = 1'b1;
      return;
    end
    start_fanout = 1'b0;
    start_load = 1'b0;
    if (fanout_left == 0 && p_fanout > 0) start_fanout = chance(p_fanout);
    if (fanout_left == 0 && !start_fanout) start_load = chance(p_load);
    if (start_fanout) begin
      fanout_left = random_range(fanout_min, fanout_max);
      fanout_arch = recent_dst_arch;
      if (chance(50)) begin
        create_load();
        load_ready_at[int'(arch_map[last_dst_arch])] += random_range(4, 10);
        fanout_arch = last_dst_arch;
      end
    end else if (start_load)
      create_load();
    if (fanout_left > 0 && fanout_pipe >= 0) pipe = fanout_pipe[0];
    else pipe = chance(p_mul);
    present_pipe = pipe;
    present_opcode = {pipe, 7'(id >> 4)};
    for (int i = 0; i < 2; i++) begin
      present_used[i] = 1'b1;
      if (i == 1) present_used[i] = !chance(p_one_source);
      if (present_used[i]) begin
        arch = pick_arch();
        if (i == 1 && fanout_left > 0)
          if (chance(50)) arch = int'(random32() % arch_count);
        present_tag[i] = arch_map[arch];
        value[i] = tag_value[present_tag[i]];
      end else begin
        present_tag[i] = 7'(random32());
        value[i] = 82'd0;
      end
      present_operand[i] = value[i];
    end
    present_wait_tag = -1;
    late_dispatch = 1'b0;
    if (p_late_dispatch > 0) late_dispatch = chance(p_late_dispatch);
    if (late_dispatch)
      for (int i = 0; i < 2; i++)
        if (present_used[i] && !tag_known[present_tag[i]]) begin
          present_wait_tag = int'(present_tag[i]);
          if (tag_is_load[present_wait_tag]) present_wait_age = random_range(-2, 0);
          else present_wait_age = random_range(-2, 2);
        end
    present_dst_valid = chance(p_dst) && free_tags.size() > 0;
    present_dst_tag = 7'(random32());
    present_dst_arch = -1;
    if (present_dst_valid) begin
      arch = int'(random32() % arch_count);
      if (fanout_left > 0)
        while (arch == fanout_arch) arch = int'(random32() % arch_count);
      tag = lifo ? free_tags.pop_back() : free_tags.pop_front();
      unmap(int'(arch_map[arch]));
      arch_map[arch] = 7'(tag);
      tag_mapped[tag] = 1'b1;
      tag_known[tag] = 1'b0;
      tag_is_load[tag] = 1'b0;
      tag_value[tag] = result_of(present_opcode, value[0], value[1]);
      present_dst_tag = 7'(tag);
      present_dst_arch = arch;
      if (fanout_left == 0) last_dst_arch = arch;
      recent_dst_arch = arch;
    end
    if (fanout_left > 0) fanout_left--;
    present_id = id;
    next_id = (next_id + 1) % IDS;
    present = 1'b1;
  endtask

  // ready bits follow the rename contract, in unheld cycles, in every cycle the micro-op is presented
  function automatic logic source_ready(input int tag);
    if (!tag_known[tag]) return 1'b0;
    return unheld_count - tag_taken_unheld[tag] >= (tag_is_load[tag] ? 1 : tag_offset[tag]);
  endfunction

  // pipes: slot 0 is on the result port
  logic pipe_slot_valid [2][9];
  logic pipe_slot_dst [2][9];
  logic [6:0] pipe_slot_tag [2][9];
  logic [81:0] pipe_slot_data [2][9];
  int pipe_slot_epoch [2][9];

  // a micro-op can be held back by rename until its source is close: age 0 when the value is on
  // its port in the next cycle, -1 and -2 when it is one or two unheld cycles further off, which
  // puts the consumer's first insertion check behind the broadcast, and above 0 once it has arrived.
  function automatic int source_position(input int tag);
    if (tag_known[tag]) return unheld_count - tag_taken_unheld[tag];
    for (int k = 0; k < 3; k++)
      for (int p = 0; p < 2; p++)
        if (pipe_slot_valid[p][k] && pipe_slot_dst[p][k] && int'(pipe_slot_tag[p][k]) == tag) return -k;
    for (int k = 1; k < 4; k++)
      if (load_stage_valid[k] && int'(load_stage_tag[k]) == tag) return k - 3;
    return -100;
  endfunction

  function automatic logic source_arrived(input int tag, input int age);
    if (tag < 0) return 1'b1;
    return source_position(tag) >= age;
  endfunction

  // control port master
  typedef struct packed {
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    logic check;
    logic [31:0] expect_data;
    logic [31:0] expect_mask;
    logic [1:0] expect_resp;
    logic together;
  } axi_request_t;
  axi_request_t write_queue [$];
  axi_request_t read_queue [$];
  axi_request_t write_wait [$];
  axi_request_t read_wait [$];
  axi_request_t current_write, current_read;
  logic aw_busy, w_busy, ar_busy;
  int aw_delay, w_delay, ar_delay;
  logic [31:0] last_read_data;
  logic [1:0] last_read_resp, last_write_resp;
  int writes_done, reads_done;
  logic awvalid_q, wvalid_q, arvalid_q, bready_q, rready_q;
  logic [11:0] axi_address_w, axi_address_r;
  logic [31:0] axi_data_w;
  logic [3:0] axi_strobe_w;
  logic awready_previous;
  logic axi_edge_previous;
  logic [31:0] axi_out_previous;
  logic axi_out_seen;

  task automatic axi_master_reset();
    aw_busy = 1'b0;
    w_busy = 1'b0;
    ar_busy = 1'b0;
    awvalid_q = 1'b0;
    wvalid_q = 1'b0;
    arvalid_q = 1'b0;
    write_queue.delete();
    read_queue.delete();
    write_wait.delete();
    read_wait.delete();
  endtask

  // with every valid held high through a reset, the master keeps one write and one read on the port
  task automatic axi_master_hold();
    current_write = make_request(12'h028, random32(), 4'hf);
    current_read = make_request(12'h018, 32'd0, 4'd0);
    write_wait.push_back(current_write);
    read_wait.push_back(current_read);
    aw_busy = 1'b1;
    w_busy = 1'b1;
    ar_busy = 1'b1;
    awvalid_q = 1'b1;
    wvalid_q = 1'b1;
    arvalid_q = 1'b1;
    axi_address_w = current_write.address;
    axi_data_w = current_write.data;
    axi_strobe_w = current_write.strobe;
    axi_address_r = current_read.address;
    bready_q = 1'b1;
    rready_q = 1'b1;
  endtask

  function automatic axi_request_t make_request(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    axi_request_t request;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    request.check = 1'b0;
    request.expect_data = 32'd0;
    request.expect_mask = 32'd0;
    request.expect_resp = OKAY;
    request.together = 1'b0;
    return request;
  endfunction

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hf);
    write_queue.push_back(make_request(address, data, strobe));
  endtask

  task automatic axi_write_expect(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, input logic [1:0] resp);
    axi_request_t request;
    request = make_request(address, data, strobe);
    request.check = 1'b1;
    request.expect_resp = resp;
    write_queue.push_back(request);
  endtask

  task automatic axi_read(input logic [11:0] address);
    read_queue.push_back(make_request(address, 32'd0, 4'd0));
  endtask

  task automatic axi_read_expect(input logic [11:0] address, input logic [31:0] data, input logic [31:0] mask, input logic [1:0] resp);
    axi_request_t request;
    request = make_request(address, 32'd0, 4'd0);
    request.check = 1'b1;
    request.expect_data = data;
    request.expect_mask = mask;
    request.expect_resp = resp;
    read_queue.push_back(request);
  endtask

  function automatic logic axi_idle();
    return write_queue.size() == 0 && read_queue.size() == 0 && write_wait.size() == 0 && read_wait.size() == 0
        && !aw_busy && !w_busy && !ar_busy;
  endfunction

  // one axi_clk cycle of the master, at the edge that ends it
  task automatic axi_master_edge();
    logic background;
    logic [11:0] addresses [16];
    addresses = '{12'h000, 12'h004, 12'h008, 12'h010, 12'h014, 12'h018, 12'h020, 12'h024,
                  12'h028, 12'h02c, 12'h030, 12'h034, 12'h038, 12'h00c, 12'h03c, 12'hffc};
    if (awvalid_q && s_axi_awready) begin
      aw_busy = 1'b0;
      awvalid_q = 1'b0;
    end
    if (wvalid_q && s_axi_wready) begin
      w_busy = 1'b0;
      wvalid_q = 1'b0;
    end
    if (arvalid_q && s_axi_arready) begin
      ar_busy = 1'b0;
      arvalid_q = 1'b0;
    end
    if (s_axi_bvalid && bready_q) begin
      axi_request_t request;
      if (write_wait.size() == 0) fail("write response without a write");
      else begin
        request = write_wait.pop_front();
        last_write_resp = s_axi_bresp;
        writes_done++;
        if (request.check && s_axi_bresp != request.expect_resp)
          fail($sformatf("write of %03h answered %0d, expected %0d", request.address, s_axi_bresp, request.expect_resp));
      end
    end
    if (s_axi_rvalid && rready_q) begin
      axi_request_t request;
      if (read_wait.size() == 0) fail("read response without a read");
      else begin
        request = read_wait.pop_front();
        last_read_data = s_axi_rdata;
        last_read_resp = s_axi_rresp;
        reads_done++;
        if (request.check && (s_axi_rresp != request.expect_resp
                              || (s_axi_rdata & request.expect_mask) != (request.expect_data & request.expect_mask)))
          fail($sformatf("read of %03h gave %08h/%0d, expected %08h/%0d under %08h", request.address,
                         s_axi_rdata, s_axi_rresp, request.expect_data, request.expect_resp, request.expect_mask));
      end
    end

    // background accesses
    background = 1'b0;
    if (p_axi_random > 0) background = chance(p_axi_random);
    if (background) begin
      int pick;
      pick = int'(random32() % 16);
      if (chance(70)) begin
        if (read_queue.size() < 2) axi_read(addresses[pick]);
      end else if (write_queue.size() < 2) begin
        if (addresses[pick] == 12'h010 || addresses[pick] == 12'h014)
          axi_write(addresses[pick], random_range(2, 8), 4'h1);
        else if (addresses[pick] == 12'h008)
          axi_write(12'h008, {30'd0, chance(20), 1'b1}, 4'h1);
        else
          axi_write(addresses[pick], random32(), 4'(random32()));
      end
    end

    // start new transfers
    if (!aw_busy && !w_busy && write_queue.size() > 0 && write_wait.size() < 2
        && (!write_queue[0].together || (read_queue.size() > 0 && !ar_busy && read_wait.size() == 0 && write_wait.size() == 0))) begin
      current_write = write_queue.pop_front();
      write_wait.push_back(current_write);
      aw_busy = 1'b1;
      w_busy = 1'b1;
      aw_delay = 0;
      w_delay = 0;
      if (!current_write.together) begin
        aw_delay = random_range(0, axi_delay_max);
        w_delay = random_range(0, axi_delay_max);
      end
      axi_address_w = current_write.address;
      axi_data_w = current_write.data;
      axi_strobe_w = current_write.strobe;
      if (current_write.together) begin
        current_read = read_queue.pop_front();
        read_wait.push_back(current_read);
        ar_busy = 1'b1;
        ar_delay = 0;
        axi_address_r = current_read.address;
      end
    end
    if (!ar_busy && read_queue.size() > 0 && read_wait.size() < 2 && !read_queue[0].together) begin
      current_read = read_queue.pop_front();
      read_wait.push_back(current_read);
      ar_busy = 1'b1;
      ar_delay = random_range(0, axi_delay_max);
      axi_address_r = current_read.address;
    end
    if (aw_busy && !awvalid_q) begin
      if (aw_delay == 0) awvalid_q = 1'b1;
      else aw_delay--;
    end
    if (w_busy && !wvalid_q) begin
      if (w_delay == 0) wvalid_q = 1'b1;
      else w_delay--;
    end
    if (ar_busy && !arvalid_q) begin
      if (ar_delay == 0) arvalid_q = 1'b1;
      else ar_delay--;
    end
    bready_q = chance(p_bready);
    rready_q = chance(p_rready);
  endtask

  // comparison with the model
  task automatic compare(input string name, input logic [127:0] dut_value, input logic [127:0] model_value);
    if (dut_value !== model_value) begin
      mismatches++;
      if (mismatches <= 8 || (keep_going && mismatches <= 200))
        $display("mismatch at cycle %0d: %s is %h, model %h", cycle, name, dut_value, model_value);
    end
  endtask

  task automatic compare_outputs();
    if (compare_core) begin
      compare("disp_ready", 128'(disp_ready), 128'(m_disp_ready));
      compare("pipe_hold", 128'(pipe_hold), 128'(m_pipe_hold));
      compare("ld_hold", 128'(ld_hold), 128'(m_ld_hold));
      compare("add_iss_valid", 128'(add_iss_valid), 128'(m_add_iss_valid));
      compare("add_iss_opcode", 128'(add_iss_opcode), 128'(m_add_iss_opcode));
      compare("add_iss_dst_valid", 128'(add_iss_dst_valid), 128'(m_add_iss_dst_valid));
      compare("add_iss_dst_tag", 128'(add_iss_dst_tag), 128'(m_add_iss_dst_tag));
      compare("add_iss_pc", 128'(add_iss_pc), 128'(m_add_iss_pc));
      compare("add_iss_rc", 128'(add_iss_rc), 128'(m_add_iss_rc));
      compare("add_iss_src1_data", 128'(add_iss_src1_data), 128'(m_add_iss_src1_data));
      compare("add_iss_src2_data", 128'(add_iss_src2_data), 128'(m_add_iss_src2_data));
      compare("add_iss_src1_class", 128'(add_iss_src1_class), 128'(m_add_iss_src1_class));
      compare("add_iss_src2_class", 128'(add_iss_src2_class), 128'(m_add_iss_src2_class));
      compare("add_iss_latency", 128'(add_iss_latency), 128'(m_add_iss_latency));
      compare("mul_iss_valid", 128'(mul_iss_valid), 128'(m_mul_iss_valid));
      compare("mul_iss_opcode", 128'(mul_iss_opcode), 128'(m_mul_iss_opcode));
      compare("mul_iss_dst_valid", 128'(mul_iss_dst_valid), 128'(m_mul_iss_dst_valid));
      compare("mul_iss_dst_tag", 128'(mul_iss_dst_tag), 128'(m_mul_iss_dst_tag));
      compare("mul_iss_pc", 128'(mul_iss_pc), 128'(m_mul_iss_pc));
      compare("mul_iss_rc", 128'(mul_iss_rc), 128'(m_mul_iss_rc));
      compare("mul_iss_src1_data", 128'(mul_iss_src1_data), 128'(m_mul_iss_src1_data));
      compare("mul_iss_src2_data", 128'(mul_iss_src2_data), 128'(m_mul_iss_src2_data));
      compare("mul_iss_src1_class", 128'(mul_iss_src1_class), 128'(m_mul_iss_src1_class));
      compare("mul_iss_src2_class", 128'(mul_iss_src2_class), 128'(m_mul_iss_src2_class));
      compare("mul_iss_latency", 128'(mul_iss_latency), 128'(m_mul_iss_latency));
    end
    if (compare_axi) begin
      compare("s_axi_awready", 128'(s_axi_awready), 128'(m_s_axi_awready));
      compare("s_axi_wready", 128'(s_axi_wready), 128'(m_s_axi_wready));
      compare("s_axi_arready", 128'(s_axi_arready), 128'(m_s_axi_arready));
      compare("s_axi_bvalid", 128'(s_axi_bvalid), 128'(m_s_axi_bvalid));
      compare("s_axi_bresp", 128'(s_axi_bresp), 128'(m_s_axi_bresp));
      compare("s_axi_rvalid", 128'(s_axi_rvalid), 128'(m_s_axi_rvalid));
      compare("s_axi_rdata", 128'(s_axi_rdata), 128'(m_s_axi_rdata));
      compare("s_axi_rresp", 128'(s_axi_rresp), 128'(m_s_axi_rresp));
    end
    if (mismatches > 0 && !keep_going) fail("outputs differ from the model");
  endtask

  // end-to-end check of a micro-op taken by a pipe
  task automatic take_issue(input int pipe, input logic [7:0] opcode, input logic dst_valid, input logic [6:0] dst_tag,
                            input logic [1:0] pc, input logic [1:0] rc, input logic [81:0] operand1, input logic [81:0] operand2,
                            input logic [2:0] class1, input logic [2:0] class2, input logic [3:0] latency);
    int id, slot;
    logic [81:0] result;
    id = {opcode[6:0], pc, rc};
    if (!rec_valid[id] || rec_issued[id]) begin
      fail($sformatf("pipe %0d took micro-op %0d, which is not outstanding", pipe, id));
      return;
    end
    check(int'(rec_pipe[id]) == pipe && opcode[7] == rec_pipe[id], $sformatf("micro-op %0d on the wrong pipe", id));
    check(dst_valid == rec_dst_valid[id] && (!dst_valid || dst_tag == rec_dst_tag[id]), $sformatf("micro-op %0d destination", id));
    // once the core reset has begun, the load unit has cancelled its loads and their consumers
    // may still issue with stale operands, which the reset then discards
    if (model.obs_core_state == CORE_RUN) begin
      check(operand1 == rec_operand[id][0], $sformatf("micro-op %0d source 1 is %h, expected %h", id, operand1, rec_operand[id][0]));
      check(operand2 == rec_operand[id][1], $sformatf("micro-op %0d source 2 is %h, expected %h", id, operand2, rec_operand[id][1]));
    end
    check(class1 == class_of(operand1), $sformatf("micro-op %0d source 1 class %0d", id, class1));
    check(class2 == class_of(operand2), $sformatf("micro-op %0d source 2 class %0d", id, class2));
    result = result_of(opcode, operand1, operand2);
    check(!dst_valid || model.obs_core_state != CORE_RUN || result == rec_result[id], $sformatf("micro-op %0d result", id));
    if (trace) $display("bench %0d: issue id %0d pipe %0d", cycle, id, pipe);
    rec_issued[id] = 1'b1;
    rec_valid[id] = 1'b0;
    outstanding--;
    issued_total++;
    check(latency >= 4'd2 && latency <= 4'd8, $sformatf("pipe %0d latency %0d", pipe, latency));
    slot = int'(latency) - 1;
    if (slot < 1 || slot > 7) slot = 1;
    if (pipe_slot_valid[pipe][slot]) fail("two results on one pipe slot");
    pipe_slot_valid[pipe][slot] = 1'b1;
    pipe_slot_dst[pipe][slot] = dst_valid;
    pipe_slot_tag[pipe][slot] = dst_tag;
    pipe_slot_data[pipe][slot] = result;
    pipe_slot_epoch[pipe][slot] = epoch;
  endtask

  // axi_rst_n at the last four axi_clk edges, the newest in bit 0
  logic [3:0] axi_reset_samples = 4'd0;
  int cov_axi_single_release = 0;

  // the AXI reset sequencer runs only after a quiet cycle in which its synchronizer output is
  // high, so no ready or response output rises unless axi_rst_n was high at the third and the
  // fourth axi_clk edge before
  task automatic check_axi_release(input logic axi_edge_now);
    logic [4:0] outputs;
    outputs = {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid};
    if (compare_axi && outputs != 5'd0 && !(axi_reset_samples[2] && axi_reset_samples[3]))
      fail($sformatf("awready, wready, arready, bvalid, rvalid are %05b, expected 00000, with axi_rst_n %04b at the last four axi_clk edges",
                     outputs, axi_reset_samples));
    if (axi_edge_now) begin
      if (axi_reset_samples[2:0] == 3'b010) cov_axi_single_release++;
      axi_reset_samples = {axi_reset_samples[2:0], axi_rst_n};
    end
  endtask

  // bench-side coverage
  int cov_hold_load_stage [4];
  int cov_first_dispatch, cov_first_axi;
  int cov_quiet_results;
  int hold_cycles_seen;
  int drain_cycles, drain_issued;
  logic drain_measure;
  logic both_request_line [4];
  logic hold_previous;
  int last_core_state, last_axi_state;
  logic core_was_reset, axi_was_reset;

  // the cycle process: sample the outputs of the ending cycle, move the emulated units, drive the next inputs
  always @(posedge clk) begin : bench_cycle
    logic hold, taken, announce, offer;
    int ready_load;
    logic [1:0] core_state, axi_state;
    logic axi_edge;
    logic [81:0] data [2];
    logic ready [2];

    cycle++;
    if (!finished) begin
      hold = pipe_hold;
      core_state = model.obs_core_state;
      axi_state = model.obs_axi_state;
      axi_edge = axi_clk_en;

      if (sync_after_reset) begin
        compare_core = model.obs_core_known;
        compare_axi = model.obs_core_known && model.obs_axi_known;
      end
      check_axi_release(axi_edge);
      compare_outputs();
      if (model.model_errors > 0) fail("model self-check");

      // the AXI4-Lite outputs move only at axi_clk edges, which end cycles with axi_clk_en high
      if (compare_axi) begin
        logic [31:0] outputs;
        outputs = {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, s_axi_bresp, s_axi_rresp, 23'd0}
                  ^ s_axi_rdata;
        if (axi_out_seen && !axi_edge_previous && outputs != axi_out_previous)
          fail("an AXI4-Lite output changed at an edge without axi_clk");
        axi_out_previous = outputs;
        axi_out_seen = 1'b1;
      end else
        axi_out_seen = 1'b0;
      axi_edge_previous = axi_edge;

      // no handshake while the logic behind the port is in reset
      if (compare_core && disp_valid && disp_ready && core_state != CORE_RUN)
        fail("dispatch handshake outside the run state");
      if (compare_axi && axi_edge && ((s_axi_awvalid && s_axi_awready) || (s_axi_wvalid && s_axi_wready) || (s_axi_arvalid && s_axi_arready)))
        if (axi_state != AXI_RUN || core_state == CORE_RESET || core_state == CORE_QUIET)
          fail("control port handshake while its logic is in reset");
      if (compare_core && model.hold_q && !model.capture_valid)
        fail("held cycle without a capture write");
      if (compare_core && hold) hold_cycles_seen++;

      if (compare_core && hold)
        for (int k = 0; k < 4; k++) if (load_stage_valid[k]) cov_hold_load_stage[k]++;
      if (compare_core && core_state == CORE_QUIET && (add_res_valid || mul_res_valid)) cov_quiet_results++;
      if (compare_core && disp_valid && disp_ready && last_core_state == CORE_QUIET) cov_first_dispatch++;

      // epochs: the rename, the load unit and the records start again with the core
      if (!rst_n) begin
        loads_pending.delete();
        for (int k = 0; k < 4; k++) load_stage_valid[k] = 1'b0;
      end
      if (core_state == CORE_QUIET && last_core_state != CORE_QUIET) rename_reset();
      if (trace && (int'(core_state) != last_core_state || int'(axi_state) != last_axi_state))
        $display("bench %0d: core state %0d axi state %0d", cycle, core_state, axi_state);

      // drain figure, counted at the operand ports four unheld cycles after the grant
      if (!hold_previous) begin
        for (int k = 3; k > 0; k--) both_request_line[k] = both_request_line[k - 1];
        both_request_line[0] = model.obs_both_request;
      end
      if (drain_measure && !hold && both_request_line[3]) begin
        drain_cycles++;
        drain_issued += int'(add_iss_valid) + int'(mul_iss_valid);
      end
      hold_previous = hold;
      if (compare_core && !hold) unheld_count++;

      // pipes take micro-ops and present results
      if (compare_core && !hold) begin
        for (int p = 0; p < 2; p++) begin
          if (pipe_slot_valid[p][0] && pipe_slot_dst[p][0] && pipe_slot_epoch[p][0] == epoch
              && (core_state == CORE_RUN || core_state == CORE_STOP)) begin
            int tag;
            tag = int'(pipe_slot_tag[p][0]);
            if (trace) $display("bench %0d: result pipe %0d tag %0d value %h", cycle, p, tag, pipe_slot_data[p][0]);
            tag_known[tag] = 1'b1;
            tag_taken[tag] = cycle;
            tag_taken_unheld[tag] = unheld_count - 1;
            tag_offset[tag] = 3;
            if (early_ready) tag_offset[tag] = random_range(1, 3);
            if (!tag_mapped[tag]) free_tag(tag);
          end
          for (int k = 0; k < 8; k++) begin
            pipe_slot_valid[p][k] = pipe_slot_valid[p][k + 1];
            pipe_slot_dst[p][k] = pipe_slot_dst[p][k + 1];
            pipe_slot_tag[p][k] = pipe_slot_tag[p][k + 1];
            pipe_slot_data[p][k] = pipe_slot_data[p][k + 1];
            pipe_slot_epoch[p][k] = pipe_slot_epoch[p][k + 1];
          end
          pipe_slot_valid[p][8] = 1'b0;
          // +early_reuse breaks the rename contract on purpose: an unmapped tag is given out
          // again one cycle before its old producer's result reaches the port
          if (early_reuse && pipe_slot_valid[p][1] && pipe_slot_dst[p][1] && pipe_slot_epoch[p][1] == epoch
              && !tag_mapped[pipe_slot_tag[p][1]])
            free_tag(int'(pipe_slot_tag[p][1]));
        end
        if (add_iss_valid)
          take_issue(ADD, add_iss_opcode, add_iss_dst_valid, add_iss_dst_tag, add_iss_pc, add_iss_rc,
                     add_iss_src1_data, add_iss_src2_data, add_iss_src1_class, add_iss_src2_class, add_iss_latency);
        if (mul_iss_valid)
          take_issue(MUL, mul_iss_opcode, mul_iss_dst_valid, mul_iss_dst_tag, mul_iss_pc, mul_iss_rc,
                     mul_iss_src1_data, mul_iss_src2_data, mul_iss_src1_class, mul_iss_src2_class, mul_iss_latency);
      end

      // load unit
      if (compare_core && !hold && rst_n) begin
        if (load_stage_valid[3] && (core_state == CORE_RUN || core_state == CORE_STOP)) begin
          int tag;
          tag = int'(load_stage_tag[3]);
          if (trace) $display("bench %0d: load data tag %0d value %h port %0d %h", cycle, tag, load_value[tag], ld_tag, ld_data);
          tag_known[tag] = 1'b1;
          tag_taken[tag] = cycle;
          tag_taken_unheld[tag] = unheld_count - 1;
          if (!tag_mapped[tag]) free_tag(tag);
        end
        for (int k = 3; k > 0; k--) begin
          load_stage_valid[k] = load_stage_valid[k - 1];
          load_stage_tag[k] = load_stage_tag[k - 1];
        end
        load_stage_valid[0] = 1'b0;
        // loads complete out of order, the first one ready going first
        announce = 1'b0;
        ready_load = -1;
        if (core_state == CORE_RUN)
          for (int k = 0; k < loads_pending.size(); k++)
            if (ready_load < 0 && load_ready_at[loads_pending[k]] <= cycle) ready_load = k;
        if (ready_load >= 0) announce = chance(p_announce);
        if (announce) begin
          load_stage_valid[0] = 1'b1;
          load_stage_tag[0] = 7'(loads_pending[ready_load]);
          loads_pending.delete(ready_load);
          if (trace) $display("bench %0d: announce load tag %0d", cycle, load_stage_tag[0]);
        end
      end

      // rename
      if (disp_valid && disp_ready && present) begin
        int id;
        id = present_id;
        rec_valid[id] = 1'b1;
        rec_issued[id] = 1'b0;
        rec_pipe[id] = present_pipe;
        rec_dst_valid[id] = present_dst_valid;
        rec_dst_tag[id] = present_dst_tag;
        rec_operand[id][0] = present_operand[0];
        rec_operand[id][1] = present_operand[1];
        rec_result[id] = tag_value[present_dst_tag];
        rec_accepted[id] = cycle;
        if (trace)
          $display("bench %0d: accept id %0d pipe %0d dst %0d/%0d sources %0d%s %0d%s", cycle, id, present_pipe, present_dst_valid,
                   present_dst_tag, present_tag[0], disp_src1_ready ? "r" : "", present_tag[1], disp_src2_ready ? "r" : "");
        outstanding++;
        accepted_total++;
        present = 1'b0;
      end
      if (!present && rst_n && core_state != CORE_STOP && core_state != CORE_RESET) generate_uop();

      // watchdog for micro-ops that never issue
      if ((cycle & 63) == 0)
        for (int id = 0; id < IDS; id++)
          if (rec_valid[id] && cycle - rec_accepted[id] > 1500)
            fail($sformatf("micro-op %0d accepted in cycle %0d never issued", id, rec_accepted[id]));

      // control port master, driven from the axi_clk edges
      if (axi_edge) begin
        if (compare_axi && s_axi_awvalid && s_axi_awready && !awready_previous) cov_first_axi++;
        awready_previous = s_axi_awready;
        if (!axi_rst_n) begin
          axi_master_reset();
          if (hold_valid_high) axi_master_hold();
        end else
          axi_master_edge();
        s_axi_awvalid <= awvalid_q;
        s_axi_wvalid <= wvalid_q;
        s_axi_arvalid <= arvalid_q;
        s_axi_bready <= bready_q;
        s_axi_rready <= rready_q;
        s_axi_awaddr <= axi_address_w;
        s_axi_wdata <= axi_data_w;
        s_axi_wstrb <= axi_strobe_w;
        s_axi_araddr <= axi_address_r;
        s_axi_awprot <= 3'(random32());
        s_axi_arprot <= 3'(random32());
      end

      // next inputs
      for (int i = 0; i < 2; i++) begin
        ready[i] = !present_used[i] || source_ready(int'(present_tag[i]));
        data[i] = 82'd0;
        if (present_used[i]) begin
          if (ready[i]) data[i] = present_operand[i];
          else data[i] = random_operand();
        end
      end
      offer = 1'b0;
      if (present && hold_valid_high) offer = 1'b1;
      else if (present) begin
        offer = chance(p_valid);
        if (!source_arrived(present_wait_tag, present_wait_age)) offer = 1'b0;
      end
      disp_valid <= offer;
      disp_opcode <= present_opcode;
      disp_dst_valid <= present_dst_valid;
      disp_dst_tag <= present_dst_tag;
      disp_src1_tag <= present_tag[0];
      disp_src2_tag <= present_tag[1];
      disp_src1_ready <= ready[0];
      disp_src2_ready <= ready[1];
      disp_src1_data <= data[0];
      disp_src2_data <= data[1];
      disp_pc <= 2'(present_id >> 2);
      disp_rc <= 2'(present_id);
      add_res_valid <= pipe_slot_valid[ADD][0] && pipe_slot_dst[ADD][0];
      add_res_tag <= pipe_slot_tag[ADD][0];
      add_res_data <= pipe_slot_data[ADD][0];
      mul_res_valid <= pipe_slot_valid[MUL][0] && pipe_slot_dst[MUL][0];
      mul_res_tag <= pipe_slot_tag[MUL][0];
      mul_res_data <= pipe_slot_data[MUL][0];
      ld_wake_valid <= load_stage_valid[0];
      ld_wake_tag <= load_stage_tag[0];
      ld_valid <= load_stage_valid[3];
      ld_tag <= load_stage_tag[3];
      ld_data <= load_value[load_stage_tag[3]];
      axi_clk_en <= !axi_clk_en;
      last_core_state = int'(core_state);
      last_axi_state = int'(axi_state);
      if (cycle >= max_cycles) fail("watchdog: the test did not end");
    end
  end

  // test program tasks, stepping on the falling edge so as not to race the cycle process
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_axi_idle();
    int limit;
    limit = 0;
    while (!axi_idle()) begin
      @(negedge clk);
      limit++;
      if (limit > 4000) fail("control port transfers did not finish");
    end
  endtask

  task automatic wait_core_run();
    int limit;
    limit = 0;
    while (model.obs_core_state != CORE_RUN || !model.obs_axi_known) begin
      @(negedge clk);
      limit++;
      if (limit > 200) fail("core did not reach the run state");
    end
  endtask

  task automatic wait_drain();
    int limit;
    limit = 0;
    rename_enable = 1'b0;
    while (outstanding > 0 || present) begin
      @(negedge clk);
      limit++;
      if (limit > 3000) fail("the station did not drain");
    end
  endtask

  task automatic print_coverage();
    $display("window %p", model.cov_insert_window);
    $display("broadcast %p", model.cov_insert_broadcast);
    $display("broadcast first %p", model.cov_insert_broadcast_first);
    $display("blocked %0d after capture %0d after full %0d capture block %0d full block %0d", model.cov_insert_blocked,
             model.cov_insert_after_capture, model.cov_insert_after_full, model.cov_capture_block, model.cov_full_block);
    $display("hold %0d in flight %0d two captures %0d split %0d captured grant %0d", model.cov_hold, model.cov_hold_in_flight,
             model.cov_two_captures, model.cov_split_ages, model.cov_captured_grant);
    $display("load consumers %p", model.cov_load_consumers);
    $display("pipe dependents %p", model.cov_pipe_dependents);
    $display("latency grants %p", model.cov_latency_grants);
    $display("hold at load stage %p", cov_hold_load_stage);
    $display("captures in the upper half %p", model.cov_capture_upper);
  endtask

  task automatic require(input logic condition, input string name);
    if (!condition && $test$plusargs("coverage")) print_coverage();
    if (!condition) fail($sformatf("case not reached: %s", name));
  endtask

  task automatic core_reset(input int length);
    rst_n = 1'b0;
    wait_cycles(length);
    rst_n = 1'b1;
  endtask

  task automatic axi_reset(input int length);
    axi_rst_n = 1'b0;
    wait_cycles(length);
    axi_rst_n = 1'b1;
  endtask

  task automatic set_latency(input int pipe, input int value);
    axi_write_expect(pipe == ADD ? 12'h010 : 12'h014, 32'(value), 4'h1, value >= 2 && value <= 8 ? OKAY : SLVERR);
  endtask

  task automatic wait_latency(input int pipe, input int value);
    int limit;
    limit = 0;
    while (int'(model.obs_latency[pipe]) != value || model.latency_pending[pipe]) begin
      @(negedge clk);
      limit++;
      if (limit > 3000) fail("latency change did not take effect");
    end
  endtask

  // tests
  task automatic test_workload();
    logic [31:0] cycles_count, accepted_count, captures_count, holds_count;
    real sustained;
    arch_count = 16;
    p_chain = 20;
    p_load = 25;
    p_axi_random = 0;
    axi_write(12'h008, 32'h3, 4'h1);
    wait_axi_idle();
    hold_cycles_seen = 0;
    wait_cycles(4000);
    axi_write(12'h008, 32'h0, 4'h1);
    wait_axi_idle();
    axi_read(12'h020);
    wait_axi_idle();
    cycles_count = last_read_data;
    axi_read(12'h024);
    wait_axi_idle();
    accepted_count = last_read_data;
    axi_read(12'h030);
    wait_axi_idle();
    captures_count = last_read_data;
    axi_read(12'h034);
    wait_axi_idle();
    holds_count = last_read_data;
    check(holds_count <= captures_count, "hold cycles without capture writes");
    sustained = real'(accepted_count) / real'(cycles_count - captures_count);
    $display("workload: %0d cycles, %0d accepted, %0d capture writes, %0d held", cycles_count, accepted_count, captures_count, holds_count);
    $display("FIGURE sustained_uops_per_cycle %0.3f", sustained);
    axi_write(12'h008, 32'h1, 4'h1);
    wait_axi_idle();
  endtask

  task automatic test_drain();
    real drain;
    p_load = 0;
    p_chain = 0;
    p_dst = 50;
    p_mul = 50;
    drain_cycles = 0;
    drain_issued = 0;
    for (int round = 0; round < 24; round++) begin
      int value;
      value = round % 2 == 0 ? 8 : 2 + round % 5;
      set_latency(ADD, value);
      set_latency(MUL, value);
      wait_axi_idle();
      drain_measure = 1'b1;
      wait_latency(ADD, value);
      wait_latency(MUL, value);
      wait_cycles(40);
      drain_measure = 1'b0;
    end
    drain = drain_cycles > 0 ? real'(drain_issued) / real'(drain_cycles) : 0.0;
    $display("drain: %0d cycles with both pipes ready, %0d issued", drain_cycles, drain_issued);
    require(drain_cycles >= 100, "backlog on both pipes");
    $display("FIGURE drain_uops_per_cycle %0.3f", drain);
  endtask

  task automatic test_random();
    int phases;
    phases = 6;
    for (int phase = 0; phase < phases; phase++) begin
      p_valid = random_range(40, 100);
      p_mul = random_range(10, 90);
      p_dst = random_range(60, 100);
      p_one_source = random_range(0, 50);
      p_load = random_range(0, 40);
      p_chain = random_range(0, 90);
      p_fanout = random_range(0, 8);
      early_ready = chance(50);
      p_announce = random_range(30, 100);
      load_delay_max = random_range(0, 20);
      p_axi_random = random_range(0, 30);
      p_bready = random_range(30, 100);
      p_rready = random_range(30, 100);
      if (chance(40)) begin
        set_latency(ADD, random_range(2, 8));
        set_latency(MUL, random_range(2, 8));
      end
      wait_cycles(700);
    end
    p_axi_random = 0;
  endtask

  task automatic test_capture();
    p_load = 10;
    p_fanout = 30;
    p_chain = 60;
    set_latency(ADD, 8);
    set_latency(MUL, 8);
    // a pipe result with a given number of same-pipe dependents
    for (int count = 5; count <= 10; count++)
      for (int pipe = 0; pipe < 2; pipe++) begin
        fanout_min = count;
        fanout_max = count;
        fanout_pipe = pipe;
        wait_cycles(220);
      end
    // loads with two and three same-pipe consumers, and holds around loads
    set_latency(ADD, 3);
    set_latency(MUL, 6);
    for (int phase = 0; phase < 4; phase++) begin
      fanout_min = 2;
      fanout_max = 3;
      fanout_pipe = phase % 2;
      load_delay_min = 2 * phase;
      p_load = 20 + 5 * phase;
      wait_cycles(250);
    end
    // a station filled behind one slow load, each entry also waiting for a pipe result that
    // goes late and is captured, so that every entry sees pipe producers
    wait_drain();
    rename_enable = 1'b1;
    for (int round = 0; round < 2; round++) begin
      script.push_back("L");
      for (int k = 0; k < model.ENTRIES / 3; k++) begin
        script.push_back(round == 0 ? "P" : "M");
        script.push_back("D");
        script.push_back("D");
      end
      while (script.size() > 0) @(negedge clk);
      wait_drain();
      rename_enable = 1'b1;
    end
    require(model.cov_capture_upper[ADD] > 0 && model.cov_capture_upper[MUL] > 0, "pipe captures in the upper half of the station");
    // a pipe result with exactly 5 to 10 same-pipe dependents, all waiting when it is broadcast,
    // because its producer waits for a load
    for (int pipe = 0; pipe < 2; pipe++)
      for (int count = 5; count <= 10; count++) begin
        script.push_back("l");
        script.push_back(pipe == ADD ? "p" : "m");
        for (int k = 0; k < count; k++) script.push_back(pipe == ADD ? "A" : "B");
        while (script.size() > 0) @(negedge clk);
        wait_drain();
        rename_enable = 1'b1;
      end
    require(model.cov_load_consumers[ADD][2] + model.cov_load_consumers[MUL][2] > 0, "load with two same-pipe consumers");
    require(model.cov_load_consumers[ADD][3] + model.cov_load_consumers[MUL][3] > 0, "load with three same-pipe consumers");
    for (int p = 0; p < 2; p++)
      for (int count = 5; count <= 10; count++)
        require(model.cov_pipe_dependents[p][count] > 0, $sformatf("%0d waiting dependents on pipe %0d", count, p));
    require(model.cov_hold_in_flight > 0, "hold with micro-ops in S+1 and S+2");
    for (int k = 0; k < 4; k++)
      require(cov_hold_load_stage[k] > 0, $sformatf("hold %0d cycles after a load announcement", k));
    require(model.cov_two_captures > 0, "capture writes in consecutive cycles");
    require(model.cov_captured_grant > 0, "grant in the cycle of its capture write");
  endtask

  task automatic test_insertion();
    p_chain = 70;
    p_load = 25;
    p_fanout = 10;
    fanout_min = 3;
    fanout_max = 8;
    for (int phase = 0; phase < 10; phase++) begin
      p_valid = phase % 3 == 0 ? 100 : 80;
      early_ready = phase >= 6;
      load_delay_max = phase % 4;
      set_latency(ADD, 2 + phase % 7);
      set_latency(MUL, 8 - phase % 7);
      if (phase % 2 == 1) begin
        // fill the station behind slow loads, with results still arriving
        p_late_dispatch = 0;
        load_delay_max = 60;
        load_delay_min = 30;
        p_load = 30;
        p_chain = 30;
      end else begin
        // consumers presented just before and after their sources arrive
        p_late_dispatch = 50;
        load_delay_min = 0;
        p_load = 25;
        p_chain = 70;
      end
      wait_cycles(400);
    end
    // a station full behind one slow load, with a consumer of a pipe result stuck in the
    // dispatch register when that result arrives
    wait_drain();
    rename_enable = 1'b1;
    set_latency(ADD, 8);
    wait_axi_idle();
    wait_latency(ADD, 8);
    for (int round = 0; round < 2; round++) begin
      script.push_back("L");
      for (int k = 0; k < model.ENTRIES - 2; k++) script.push_back("C");
      script.push_back("P");
      script.push_back("C");
      script.push_back("C");
      script.push_back("Y");
      script.push_back("C");
      while (script.size() > 0) @(negedge clk);
      wait_drain();
      rename_enable = 1'b1;
    end
    // a station filled behind one slow load with consumers that enter while their second source,
    // a pipe result or a load, is at a broadcast stage
    load_delay_min = 0;
    load_delay_max = 3;
    for (int round = 0; round < 4; round++) begin
      script.push_back("L");
      for (int k = 0; k < model.ENTRIES / 3; k++) begin
        if (round == 3) begin
          // each pair leaves one more entry below the next consumer of both sources
          script.push_back("G");
          script.push_back("C");
          script.push_back("G");
          script.push_back("C");
          script.push_back("G");
          script.push_back("C");
        end else begin
          if (round == 2) script.push_back("F");
          else script.push_back(round == 0 ? "P" : "M");
          script.push_back(round == 2 ? "F" : "E");
          script.push_back("E");
        end
      end
      while (script.size() > 0) @(negedge clk);
      wait_drain();
      rename_enable = 1'b1;
    end
    // age 3 is not reached: rename presents a pipe value as ready three cycles after it arrives
    for (int k = 0; k < 9; k++)
      if (k % 4 != 3) require(model.cov_insert_window[k] > 0, $sformatf("insertion from window stage %0d", k));
    for (int k = 0; k < 9; k++)
      if (k % 3 != 0)
        require(model.cov_insert_broadcast_first[k] > 0, $sformatf("consumer at its first cycle behind broadcast stage %0d", k));
    require(model.cov_insert_blocked > 0, "old value of a reused tag kept out");
    require(model.cov_insert_after_capture > 0, "window value taken while a capture write blocks the entry write");
    require(model.cov_insert_after_full > 0, "window value taken while the station is full");
    test_reused_tag();
  endtask

  task automatic test_latency();
    p_chain = 70;
    p_load = 10;
    for (int value = 0; value < 16; value++) begin
      // mid-chain
      set_latency(ADD, value);
      set_latency(MUL, 15 - value);
      wait_axi_idle();
      if (value >= 2 && value <= 8) wait_latency(ADD, value);
      if (15 - value >= 2 && 15 - value <= 8) wait_latency(MUL, 15 - value);
      if (value >= 2 && value <= 8) axi_read_expect(12'h010, 32'(value) * 32'h101, 32'h0001_0f0f, OKAY);
      else axi_read_expect(12'h010, 32'd0, 32'h0001_0000, OKAY);
      wait_cycles(150);
    end
    // a second write while one is pending replaces it
    set_latency(ADD, 7);
    set_latency(ADD, 3);
    wait_axi_idle();
    axi_read_expect(12'h010, 32'h0000_0300, 32'h0000_0f00, OKAY);
    wait_axi_idle();
    wait_latency(ADD, 3);
    // write without byte 0 changes nothing
    axi_write_expect(12'h014, 32'h0000_0006, 4'he, OKAY);
    wait_axi_idle();
    axi_read_expect(12'h014, 32'h0000_0000, 32'h0001_0000, OKAY);
    wait_axi_idle();
    // idle
    wait_drain();
    for (int value = 2; value <= 8; value++) begin
      set_latency(ADD, value);
      set_latency(MUL, value);
      wait_axi_idle();
      wait_latency(ADD, value);
      wait_latency(MUL, value);
      axi_read_expect(12'h014, 32'(value) * 32'h101, 32'h0001_0f0f, OKAY);
      wait_axi_idle();
    end
    rename_enable = 1'b1;
    wait_cycles(200);
    for (int p = 0; p < 2; p++)
      for (int value = 2; value <= 8; value++)
        require(model.cov_latency_grants[p][value] > 0, $sformatf("grants at latency %0d on pipe %0d", value, p));
  endtask

  task automatic test_axi();
    logic [31:0] value;
    p_axi_random = 0;
    // every register at reset
    axi_read_expect(12'h000, 32'h4650_5253, 32'hffff_ffff, OKAY);
    axi_read_expect(12'h004, 32'(model.ENTRIES), 32'hffff_ffff, OKAY);
    axi_read_expect(12'h008, 32'h1, 32'hffff_ffff, OKAY);
    axi_read_expect(12'h010, 32'h0404, 32'hffff_ffff, OKAY);
    axi_read_expect(12'h014, 32'h0505, 32'hffff_ffff, OKAY);
    axi_read_expect(12'h018, 32'h0, 32'hfffc_fc80, OKAY);
    axi_read_expect(12'h00c, 32'h0, 32'hffff_ffff, SLVERR);
    axi_read_expect(12'h01c, 32'h0, 32'hffff_ffff, SLVERR);
    axi_read_expect(12'h03c, 32'h0, 32'hffff_ffff, SLVERR);
    axi_read_expect(12'h800, 32'h0, 32'hffff_ffff, SLVERR);
    axi_read_expect(12'h003, 32'h4650_5253, 32'hffff_ffff, OKAY);
    for (int a = 12'h020; a <= 12'h038; a += 4) axi_read(12'(a));
    wait_axi_idle();
    // read-only and unmapped writes, each followed by a read once it is answered
    axi_write_expect(12'h000, 32'h0, 4'hf, SLVERR);
    axi_write_expect(12'h004, 32'h0, 4'hf, SLVERR);
    axi_write_expect(12'h018, 32'hffff_ffff, 4'hf, SLVERR);
    axi_write_expect(12'h00c, 32'hffff_ffff, 4'hf, SLVERR);
    axi_write_expect(12'h040, 32'hffff_ffff, 4'hf, SLVERR);
    axi_write_expect(12'hffc, 32'hffff_ffff, 4'h0, SLVERR);
    wait_axi_idle();
    axi_read_expect(12'h000, 32'h4650_5253, 32'hffff_ffff, OKAY);
    axi_read_expect(12'h004, 32'(model.ENTRIES), 32'hffff_ffff, OKAY);
    wait_axi_idle();
    // counters written while they count, with strobes
    for (int a = 12'h020; a <= 12'h038; a += 4) begin
      axi_write_expect(12'(a), 32'h8000_0000 + a, 4'hf, OKAY);
      wait_axi_idle();
      axi_read(12'(a));
      wait_axi_idle();
      check(last_read_data - (32'h8000_0000 + a) < 32'd40, $sformatf("counter %03h after a write", a));
      axi_write_expect(12'(a), 32'h1234_5678, 4'h6, OKAY);
      wait_axi_idle();
      axi_read(12'(a));
    end
    wait_axi_idle();
    // a counter write without strobes changes nothing and the counter counts on
    axi_write_expect(12'h024, 32'hffff_ffff, 4'h0, OKAY);
    axi_write_expect(12'h020, 32'hffff_ffff, 4'h0, OKAY);
    wait_axi_idle();
    axi_read(12'h020);
    wait_axi_idle();
    // clear while counting, and counting stopped
    axi_write_expect(12'h008, 32'h3, 4'h1, OKAY);
    wait_axi_idle();
    axi_read(12'h020);
    wait_axi_idle();
    check(last_read_data < 32'd40, "cycles after a clear");
    axi_write_expect(12'h008, 32'h0, 4'h1, OKAY);
    wait_axi_idle();
    axi_read(12'h020);
    wait_axi_idle();
    value = last_read_data;
    wait_cycles(50);
    axi_read_expect(12'h020, value, 32'hffff_ffff, OKAY);
    axi_read_expect(12'h008, 32'h0, 32'hffff_ffff, OKAY);
    wait_axi_idle();
    axi_write_expect(12'h008, 32'h3, 4'h2, OKAY);
    wait_axi_idle();
    axi_read_expect(12'h008, 32'h0, 32'hffff_ffff, OKAY);
    wait_axi_idle();
    axi_write_expect(12'h008, 32'hffff_fff1, 4'hf, OKAY);
    wait_axi_idle();
    axi_read_expect(12'h008, 32'h1, 32'hffff_ffff, OKAY);
    wait_axi_idle();
    // read and write of one register handshaken in one cycle
    for (int k = 0; k < 4; k++) begin
      axi_request_t request;
      request = make_request(12'h024, 32'h5500_0000 + k, 4'hf);
      request.together = 1'b1;
      write_queue.push_back(request);
      request = make_request(12'h024, 32'd0, 4'd0);
      request.together = 1'b1;
      read_queue.push_back(request);
      wait_axi_idle();
      check(last_read_data - (32'h5500_0000 + k) < 32'd8, "read after a write handshaken in the same cycle");
      request = make_request(12'h010, 32'(3 + k), 4'h1);
      request.together = 1'b1;
      write_queue.push_back(request);
      request = make_request(12'h010, 32'd0, 4'd0);
      request.together = 1'b1;
      read_queue.push_back(request);
      wait_axi_idle();
      check(last_read_data[11:8] == 4'(3 + k), "latency read after a write handshaken in the same cycle");
    end
    // random accesses under back-pressure
    p_axi_random = 60;
    p_bready = 40;
    p_rready = 40;
    axi_delay_max = 6;
    wait_cycles(1500);
    p_axi_random = 0;
    p_bready = 80;
    p_rready = 80;
    wait_axi_idle();
  endtask

  task automatic test_directed();
    // independent adds, one a cycle, so that released rows are written again soon
    p_mul = 0;
    p_chain = 0;
    p_load = 0;
    p_one_source = 0;
    early_ready = 1'b1;
    wait_cycles(400);
    // two-source micro-ops whose producers broadcast one cycle apart, both pipes
    p_mul = 50;
    p_chain = 50;
    p_load = 5;
    for (int phase = 0; phase < 6; phase++) begin
      set_latency(ADD, 2 + phase);
      set_latency(MUL, 3 + phase);
      wait_cycles(300);
    end
    require(model.cov_split_ages > 0, "sources forwarded from both pipes");
    test_age_order();
  endtask

  // a load into arch 15 that is announced only once the test sets its ready cycle
  task automatic held_load(output int tag);
    logic [6:0] previous;
    previous = arch_map[15];
    create_load(15);
    tag = -1;
    if (arch_map[15] != previous) begin
      tag = int'(arch_map[15]);
      load_ready_at[tag] = 32'h7fff_ffff;
    end
  endtask

  task automatic wait_loads_idle();
    int limit;
    limit = 0;
    while (loads_pending.size() > 0 || load_stage_valid[0] || load_stage_valid[1] || load_stage_valid[2] || load_stage_valid[3]) begin
      @(negedge clk);
      limit++;
      if (limit > 500) fail("loads did not finish");
    end
  endtask

  function automatic int id_at_port(input int pipe);
    if (pipe == ADD) return {add_iss_opcode[6:0], add_iss_pc, add_iss_rc};
    return {mul_iss_opcode[6:0], mul_iss_pc, mul_iss_rc};
  endfunction

  // age matrix, each entry against every lower-numbered one that is younger. Entries below j
  // wait behind one load on the other pipe, j holds a micro-op that leaves once j+1 to 63 are
  // allocated, and each of those waits behind a load of its own. A ready micro-op then enters
  // j, and the loads are announced one a cycle from its first request on, so that in each
  // cycle the woken older entry and entry j are the only requests of the pipe.
  task automatic test_age_order();
    int filler_load, blocker_load, tag, count, ready_id;
    logic short_of_tags;
    int older_load [$];
    int older_id [$];
    int issued [$];
    p_valid = 100;
    p_announce = 100;
    p_axi_random = 0;
    max_cycles += 20000;
    wait_drain();
    for (int j = 0; j < model.ENTRIES - 1; j++) begin
      logic pipe;
      pipe = j[0];
      wait_loads_idle();

      // loads and the full station
      filler_load = 0;
      if (j > 0) held_load(filler_load);
      held_load(blocker_load);
      short_of_tags = filler_load < 0 || blocker_load < 0;
      older_load.delete();
      for (int e = j + 1; e < model.ENTRIES; e++) begin
        held_load(tag);
        older_load.push_back(tag);
        if (tag < 0) short_of_tags = 1'b1;
      end
      if (short_of_tags) begin
        fail($sformatf("age order: no free tags for the loads of round %0d", j));
        return;
      end
      prepared_ids.delete();
      for (int e = 0; e < j; e++) prepared.push_back('{!pipe, filler_load, -1});
      prepared.push_back('{!pipe, blocker_load, -1});
      foreach (older_load[k]) prepared.push_back('{pipe, older_load[k], -1});
      while (prepared.size() > 0 || present) @(negedge clk);
      wait_cycles(2);
      count = 0;
      for (int e = 0; e < model.ENTRIES; e++) count += int'(model.e_allocated[e]);
      require(count == model.ENTRIES, $sformatf("station full in round %0d of the age order", j));
      older_id = prepared_ids[j + 1:$];

      // entry j freed
      count = outstanding;
      load_ready_at[blocker_load] = 0;
      while (outstanding == count) @(negedge clk);

      // the ready micro-op, and the loads from its first request on
      prepared_ids.delete();
      prepared.push_back('{pipe, -1, -1});
      while (!(present && prepared.size() == 0 && disp_valid && disp_ready)) @(negedge clk);
      ready_id = prepared_ids[0];
      foreach (older_load[k]) load_ready_at[older_load[k]] = 0;
      wait_cycles(2);
      require({model.row_opcode[j][6:0], model.row_pc[j], model.row_rc[j]} == 11'(ready_id),
              $sformatf("ready micro-op in entry %0d", j));

      // the oldest request goes first: entries j+1 to 63 in turn, then j
      issued.delete();
      while (outstanding > j) begin
        @(negedge clk);
        if ((pipe ? mul_iss_valid : add_iss_valid) && !pipe_hold) issued.push_back(id_at_port(pipe));
      end
      older_id.push_back(ready_id);
      foreach (older_id[k])
        if (k >= issued.size() || issued[k] != older_id[k]) begin
          fail($sformatf("age order on pipe %0d, round %0d: issue %0d is micro-op %0d, expected %0d (entry %0d)", pipe, j, k,
                         k < issued.size() ? issued[k] : -1, older_id[k], k + 1 < older_id.size() ? j + 1 + k : j));
          break;
        end

      // the waiting entries leave
      if (j > 0) load_ready_at[filler_load] = 0;
      wait_drain();
    end
  endtask

  // a destination tag given out again while its old broadcast is still in the history. The new
  // producer is in the dispatch register one cycle before, in or one cycle after the old
  // broadcast, and a consumer follows it, so the consumer meets the old broadcast one stage on,
  // where the producer has cleared its insertion-valid bit. Both are written before the old
  // result reaches its port, which keeps the contract that the model checks at the ports. The
  // rename rule on tag reuse is broken on purpose, since only such a reuse reaches those clears.
  task automatic test_reused_tag();
    set_latency(ADD, 8);
    set_latency(MUL, 8);
    wait_axi_idle();
    wait_latency(ADD, 8);
    wait_latency(MUL, 8);
    p_valid = 100;
    p_announce = 100;
    for (int source = 0; source < 3; source++)
      for (int offset = -1; offset <= 1; offset++) begin
        int tag, limit;
        logic seen, producer_accepted, consumer_accepted;
        if (source == 2 && offset < 0) continue;
        wait_drain();
        wait_loads_idle();

        // the old producer
        if (source < 2) begin
          if (free_tags.size() == 0) begin
            fail("reused tag: no free tag");
            return;
          end
          tag = lifo ? free_tags.pop_back() : free_tags.pop_front();
          unmap(int'(arch_map[14]));
          arch_map[14] = 7'(tag);
          tag_mapped[tag] = 1'b1;
          prepared.push_back('{source[0], -1, tag});
          limit = 0;
          while (!(pipe_slot_valid[source][4 - offset] && pipe_slot_dst[source][4 - offset]
                   && int'(pipe_slot_tag[source][4 - offset]) == tag)) begin
            @(negedge clk);
            limit++;
            if (limit > 100) fail("reused tag: old producer not issued");
          end
        end else begin
          logic [6:0] previous;
          previous = arch_map[14];
          create_load(14);
          tag = int'(arch_map[14]);
          if (arch_map[14] == previous) begin
            fail("reused tag: no free tag for the load");
            return;
          end
          load_ready_at[tag] = 0;
          if (offset > 0) @(negedge clk);
        end

        // the new producer and its consumer
        prepared_ids.delete();
        prepared.push_back('{ADD, -1, tag});
        prepared.push_back('{MUL, tag, -1});
        seen = 1'b0;
        producer_accepted = 1'b0;
        consumer_accepted = 1'b0;
        limit = 0;
        while (prepared_ids.size() < 2 || outstanding > 0 || present) begin
          @(negedge clk);
          if (!seen && prepared_ids.size() > 0 && model.dr_valid && model.dr_dst_valid && int'(model.dr_dst_tag) == tag) begin
            seen = 1'b1;
            if (source < 2 && offset < 0) seen = model.line_valid[source][1] && int'(model.line_tag[source][1]) == tag;
            else if (source < 2 && offset == 0) seen = model.line_valid[source][0] && int'(model.line_tag[source][0]) == tag;
            else if (source < 2) seen = model.history_valid[source][1] && int'(model.history_tag[source][1]) == tag;
            else if (offset == 0) seen = model.wake_valid_q && int'(model.wake_tag_q) == tag;
            else seen = model.history_valid[2][1] && int'(model.history_tag[2][1]) == tag;
            require(seen, $sformatf("new producer of tag %0d in the dispatch register at broadcast age %0d of source %0d",
                                    tag, offset, source));
          end
          if (prepared_ids.size() > 0) producer_accepted |= rec_valid[prepared_ids[0]];
          if (prepared_ids.size() > 1) consumer_accepted |= rec_valid[prepared_ids[1]];
          if (consumer_accepted && !rec_valid[prepared_ids[1]] && !(producer_accepted && !rec_valid[prepared_ids[0]]))
            fail($sformatf("consumer %0d of reused tag %0d issued before its new producer %0d (source %0d, age %0d)",
                           prepared_ids[1], tag, prepared_ids[0], source, offset));
          limit++;
          if (limit > 200) fail("reused tag: micro-ops did not drain");
        end
        require(seen, $sformatf("new producer of tag %0d in the dispatch register", tag));
      end
    rename_enable = 1'b1;
  endtask

  // a full reset of both domains at a given phase and offset, during traffic and transfers
  task automatic test_reset();
    p_axi_random = 40;
    p_bready = 90;
    p_rready = 90;
    axi_delay_max = 1;
    wait_cycles(300);

    // each alone in mid-traffic, at minimum length, at both phases
    for (int phase = 0; phase < 2; phase++) begin
      while (axi_clk_en != phase[0]) @(negedge clk);
      core_reset(2);
      wait_core_run();
      wait_cycles(120);
      while (axi_clk_en != phase[0]) @(negedge clk);
      axi_reset(8);
      wait_core_run();
      wait_cycles(120);
      while (axi_clk_en != phase[0]) @(negedge clk);
      core_reset(2);
      axi_reset(8);
      wait_core_run();
      wait_cycles(120);
      while (axi_clk_en != phase[0]) @(negedge clk);
      fork
        core_reset(2);
        axi_reset(8);
      join
      wait_core_run();
      wait_cycles(120);
      while (axi_clk_en != phase[0]) @(negedge clk);
      core_reset(9);
      wait_core_run();
      wait_cycles(60);
      axi_reset(11);
      wait_core_run();
      wait_cycles(60);
    end

    // results issued before a core reset and presented after it
    // background accesses stop first, since a random latency write would replace the pending 8
    p_axi_random = 0;
    wait_axi_idle();
    set_latency(ADD, 8);
    set_latency(MUL, 8);
    wait_axi_idle();
    wait_latency(ADD, 8);
    wait_latency(MUL, 8);
    wait_cycles(100);
    core_reset(2);
    wait_core_run();
    wait_cycles(100);

    // in each cycle of a transfer between the domains, at each phase, with every valid held high
    p_axi_random = 0;
    hold_valid_high = 1'b1;
    p_bready = 100;
    p_rready = 100;
    axi_delay_max = 0;
    for (int which = 0; which < 3; which++)
      for (int phase = 0; phase < 2; phase++)
        for (int offset = 0; offset < 14; offset += 1 + which) begin
          wait_axi_idle();
          while (axi_clk_en != phase[0]) @(negedge clk);
          if (offset % 3 == 0) axi_write(12'h024, 32'h0100_0000 + offset, 4'hf);
          else if (offset % 3 == 1) axi_read(12'h018);
          else begin
            axi_write(12'h028, 32'h0200_0000 + offset, 4'hf);
            axi_read(12'h028);
          end
          wait_cycles(offset);
          if (which == 0) core_reset(2);
          else if (which == 1) axi_reset(8);
          else fork
            core_reset(2);
            axi_reset(8);
          join
          wait_core_run();
          wait_cycles(30);
        end
    hold_valid_high = 1'b0;
    p_bready = 80;
    p_rready = 80;
    require(cov_first_dispatch > 0, "dispatch in the first run cycle");
    require(cov_first_axi > 0, "control port handshake in the first cycle after a reset");
    require(cov_quiet_results > 0, "results presented during the quiet state");
    test_axi_reset_gap();
  endtask

  // axi_rst_n raised for one to four core cycles between two resets, at both phases, while
  // transfers go on
  task automatic test_axi_reset_gap();
    p_axi_random = 40;
    for (int phase = 0; phase < 2; phase++)
      for (int gap = 1; gap <= 4; gap++) begin
        while (axi_clk_en != phase[0]) @(negedge clk);
        axi_reset(8);
        wait_cycles(gap);
        axi_reset(8);
        wait_core_run();
        wait_cycles(40);
      end
    p_axi_random = 0;
    wait_axi_idle();
    require(cov_axi_single_release > 0, "axi_rst_n high at one axi_clk edge between two resets");
  endtask

  task automatic start();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    wait_cycles(16);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    wait_core_run();
  endtask

  // a random start state with both resets at their minimum length: the block is judged
  // by its ports until it runs, then both resets are given again and the model follows
  task automatic start_minimum();
    int limit;
    sync_after_reset = 1'b0;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    wait_cycles(2);
    rst_n = 1'b1;
    wait_cycles(6);
    axi_rst_n = 1'b1;
    // from the all-X start of a four-state run no minimum-length reset can clear the
    // sequencers, so such a run takes the 16-cycle power-up reset instead.
    if ($isunknown({disp_ready, s_axi_awready, s_axi_wready, s_axi_arready})) begin
      $display("start: ports unknown after minimum-length resets from an unknown start, power-up reset given");
      rst_n = 1'b0;
      axi_rst_n = 1'b0;
      wait_cycles(16);
      rst_n = 1'b1;
      axi_rst_n = 1'b1;
    end
    limit = 0;
    while (disp_ready !== 1'b1) begin
      @(negedge clk);
      limit++;
      if (limit > 40) fail("dispatch not ready after minimum-length resets from a random start");
    end
    check({add_iss_valid, mul_iss_valid, pipe_hold} === 3'b000, "operand ports after reset");
    limit = 0;
    while (s_axi_awready !== 1'b1 || s_axi_arready !== 1'b1 || s_axi_wready !== 1'b1) begin
      @(negedge clk);
      limit++;
      if (limit > 40) fail("control port not ready after minimum-length resets from a random start");
    end
    check({s_axi_bvalid, s_axi_rvalid} === 2'b00, "control port responses after reset");
    wait_cycles(40);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    wait_cycles(2);
    rst_n = 1'b1;
    wait_cycles(6);
    axi_rst_n = 1'b1;
    wait_cycles(1);
    while (model.obs_core_state != CORE_QUIET) @(negedge clk);
    sync_after_reset = 1'b1;
    wait_core_run();
  endtask

  initial begin : test_program
    // the design's assertions wait for the first reset, because a random start state breaks them
    $assertoff;
    finished = 1'b0;
    trace = $test$plusargs("trace");
    keep_going = $test$plusargs("keep_going");
    early_reuse = $test$plusargs("early_reuse");
    cycle = 0;
    mismatches = 0;
    errors = 0;
    epoch = 0;
    unheld_count = 0;
    next_id = 0;
    accepted_total = 0;
    issued_total = 0;
    compare_core = 1'b0;
    compare_axi = 1'b0;
    sync_after_reset = 1'b1;
    drain_measure = 1'b0;
    hold_previous = 1'b0;
    axi_edge_previous = 1'b0;
    axi_out_seen = 1'b0;
    writes_done = 0;
    bready_q = 1'b0;
    rready_q = 1'b0;
    awready_previous = 1'b0;
    axi_address_w = 12'd0;
    axi_address_r = 12'd0;
    axi_data_w = 32'd0;
    axi_strobe_w = 4'd0;
    reads_done = 0;
    last_read_data = 32'd0;
    last_core_state = 0;
    last_axi_state = 0;
    for (int k = 0; k < 4; k++) begin
      cov_hold_load_stage[k] = 0;
      both_request_line[k] = 1'b0;
    end
    cov_first_dispatch = 0;
    cov_first_axi = 0;
    cov_quiet_results = 0;
    hold_cycles_seen = 0;
    for (int p = 0; p < 2; p++)
      for (int k = 0; k < 9; k++) pipe_slot_valid[p][k] = 1'b0;
    for (int t = 0; t < TAGS; t++) load_value[t] = 82'd0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    prng = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) << 17) ^ 64'(seed);
    for (int k = 0; k < 8; k++) void'(random32());
    default_settings();
    if (test_name == "insertion") begin
      lifo = 1'b1;
      tag_pool = 24;
    end
    rename_reset();
    axi_master_reset();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    axi_clk_en = seed[0];
    disp_valid = 1'b0;
    disp_opcode = 8'd0;
    disp_dst_valid = 1'b0;
    disp_dst_tag = 7'd0;
    disp_src1_tag = 7'd0;
    disp_src2_tag = 7'd0;
    disp_src1_ready = 1'b0;
    disp_src2_ready = 1'b0;
    disp_src1_data = 82'd0;
    disp_src2_data = 82'd0;
    disp_pc = 2'd0;
    disp_rc = 2'd0;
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
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 12'd0;
    s_axi_arprot = 3'd0;
    s_axi_rready = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'd0;
    max_cycles = 12000;
    if (test_name == "start") start_minimum();
    else start();
    $asserton;
    case (test_name)
      "workload": test_workload();
      "drain": test_drain();
      "random", "start": test_random();
      "capture": test_capture();
      "insertion": test_insertion();
      "latency": test_latency();
      "axi": test_axi();
      "directed": test_directed();
      "reset": test_reset();
      "coverage": begin
        test_random();
        print_coverage();
      end
      default: fail($sformatf("no test named %s", test_name));
    endcase
    wait_axi_idle();
    wait_drain();
    wait_cycles(20);
    check(accepted_total > 0 && issued_total > 0, "traffic");
    $display("%s: %0d cycles, %0d micro-ops accepted, %0d issued", test_name, cycle, accepted_total, issued_total);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
