module fprs_model (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_clk_en,
  input  logic        axi_rst_n,

  input  logic        disp_valid,
  output logic        disp_ready,
  input  logic [7:0]  disp_opcode,
  input  logic        disp_dst_valid,
  input  logic [6:0]  disp_dst_tag,
  input  logic [6:0]  disp_src1_tag,
  input  logic        disp_src1_ready,
  input  logic [81:0] disp_src1_data,
  input  logic [6:0]  disp_src2_tag,
  input  logic        disp_src2_ready,
  input  logic [81:0] disp_src2_data,
  input  logic [1:0]  disp_pc,
  input  logic [1:0]  disp_rc,

  output logic        add_iss_valid,
  output logic [7:0]  add_iss_opcode,
  output logic        add_iss_dst_valid,
  output logic [6:0]  add_iss_dst_tag,
  output logic [1:0]  add_iss_pc,
  output logic [1:0]  add_iss_rc,
  output logic [81:0] add_iss_src1_data,
  output logic [81:0] add_iss_src2_data,
  output logic [2:0]  add_iss_src1_class,
  output logic [2:0]  add_iss_src2_class,
  output logic [3:0]  add_iss_latency,

  output logic        mul_iss_valid,
  output logic [7:0]  mul_iss_opcode,
  output logic        mul_iss_dst_valid,
  output logic [6:0]  mul_iss_dst_tag,
  output logic [1:0]  mul_iss_pc,
  output logic [1:0]  mul_iss_rc,
  output logic [81:0] mul_iss_src1_data,
  output logic [81:0] mul_iss_src2_data,
  output logic [2:0]  mul_iss_src1_class,
  output logic [2:0]  mul_iss_src2_class,
  output logic [3:0]  mul_iss_latency,

  input  logic        add_res_valid,
  input  logic [6:0]  add_res_tag,
  input  logic [81:0] add_res_data,
  input  logic        mul_res_valid,
  input  logic [6:0]  mul_res_tag,
  input  logic [81:0] mul_res_data,
  output logic        pipe_hold,

  input  logic        ld_wake_valid,
  input  logic [6:0]  ld_wake_tag,
  input  logic        ld_valid,
  input  logic [6:0]  ld_tag,
  input  logic [81:0] ld_data,
  output logic        ld_hold,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int ENTRIES = 64;
  localparam int ROWS = 64;

  localparam logic [1:0] WAITING = 2'd0;
  localparam logic [1:0] WOKEN = 2'd1;
  localparam logic [1:0] LATE = 2'd2;
  localparam logic [1:0] IN_PAYLOAD = 2'd3;

  localparam int ADD = 0;
  localparam int MUL = 1;
  localparam int LOAD = 2;

  // crossbar select codes: payload, add age 0..3, multiply age 0..3, load register
  localparam logic [3:0] FROM_PAYLOAD = 4'd0;
  localparam logic [3:0] FROM_LOAD = 4'd9;

  localparam logic [1:0] CORE_RUN = 2'd0;
  localparam logic [1:0] CORE_STOP = 2'd1;
  localparam logic [1:0] CORE_RESET = 2'd2;
  localparam logic [1:0] CORE_QUIET = 2'd3;

  localparam logic [1:0] AXI_RUN = 2'd0;
  localparam logic [1:0] AXI_STOP = 2'd1;
  localparam logic [1:0] AXI_RESET = 2'd2;
  localparam logic [1:0] AXI_QUIET = 2'd3;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int CYCLES = 0;
  localparam int ACCEPTED = 1;
  localparam int ISSUED_ADD = 2;
  localparam int ISSUED_MUL = 3;
  localparam int CAPTURES = 4;
  localparam int HOLD_CYCLES = 5;
  localparam int DISPATCH_STALLS = 6;

  // reset synchronizers and sequencers
  logic core_stage1, core_stage2;
  logic [1:0] core_state;
  logic [3:0] core_count;
  logic axi_stage1, axi_stage2;
  logic [1:0] axi_state;
  logic axi_clk_en_q;

  // dispatch register
  logic dr_valid;
  logic [7:0] dr_opcode;
  logic dr_dst_valid;
  logic [6:0] dr_dst_tag;
  logic [6:0] dr_tag [2];
  logic dr_ready [2];
  logic [81:0] dr_data [2];
  logic [1:0] dr_pc, dr_rc;
  int dr_cycles;
  logic disp_ready_q;

  // station
  logic e_allocated [ENTRIES];
  logic e_granted [ENTRIES];
  longint e_age [ENTRIES];
  logic e_pipe [ENTRIES];
  logic [6:0] e_tag [ENTRIES][2];
  logic [1:0] e_state [ENTRIES][2];
  logic [1:0] e_producer [ENTRIES][2];
  logic [3:0] e_timer [ENTRIES][2];
  longint age_count;

  // payload rows, both copies written alike
  logic [7:0] row_opcode [ROWS];
  logic row_dst_valid [ROWS];
  logic [6:0] row_dst_tag [ROWS];
  logic [1:0] row_pc [ROWS];
  logic [1:0] row_rc [ROWS];
  logic [81:0] row_operand [ROWS][2];

  // issue pipeline, S+1 to S+4
  logic grant_valid_q [2];
  logic [5:0] grant_entry_q [2];
  logic [3:0] grant_select_q [2][2];
  logic read_valid_q [2];
  logic [5:0] read_entry_q [2];
  logic [3:0] read_select_q [2][2];
  logic data_valid_q [2];
  logic [7:0] data_opcode_q [2];
  logic data_dst_valid_q [2];
  logic [6:0] data_dst_tag_q [2];
  logic [1:0] data_pc_q [2];
  logic [1:0] data_rc_q [2];
  logic [81:0] data_operand_q [2][2];
  logic [3:0] data_select_q [2][2];
  logic out_valid_q [2];
  logic [7:0] out_opcode_q [2];
  logic out_dst_valid_q [2];
  logic [6:0] out_dst_tag_q [2];
  logic [1:0] out_pc_q [2];
  logic [1:0] out_rc_q [2];
  logic [81:0] out_operand_q [2][2];
  logic [2:0] out_class_q [2][2];

  // wakeup timing: position 0 of a delay line is its broadcast
  logic line_valid [2][10];
  logic [6:0] line_tag [2][10];
  logic wake_valid_q;
  logic [6:0] wake_tag_q;
  logic broadcast_insert [3];
  logic history_valid [3][3];
  logic [6:0] history_tag [3][3];
  logic history_insert [3][3];

  // window
  logic window_valid [2][4];
  logic [6:0] window_tag [2][4];
  logic [81:0] window_data [2][4];
  logic window_insert [2][4];
  logic load_valid_q;
  logic [6:0] load_tag_q;
  logic [81:0] load_data_q;
  logic load_insert_q;

  // capture and hold
  logic hold_q;
  logic capture_valid;
  logic [5:0] capture_entry;
  logic capture_source;
  logic [1:0] capture_producer;
  logic [3:0] capture_timer;

  // configuration and counters
  logic [3:0] latency [2];
  logic [3:0] latency_written [2];
  logic latency_pending [2];
  logic [4:0] since_grant [2];
  logic count_enable;
  logic [31:0] counter [7];
  logic [31:0] response_data;
  logic [1:0] response_code;

  // control port
  logic awready_q, wready_q, arready_q;
  logic aw_held, w_held, ar_held;
  logic [11:0] aw_address, ar_address;
  logic [31:0] w_data;
  logic [3:0] w_strobe;
  logic in_flight, in_flight_write;
  logic [11:0] in_flight_address;
  logic [31:0] in_flight_data;
  logic [3:0] in_flight_strobe;
  logic bvalid_q, rvalid_q;
  logic [1:0] bresp_q, rresp_q;
  logic [31:0] rdata_q;

  // observation for the testbench, updated with the outputs
  logic [1:0] obs_core_state;
  logic [1:0] obs_axi_state;
  logic [3:0] obs_latency [2];
  logic obs_capture;
  logic obs_both_request;
  logic obs_core_known;
  logic obs_axi_known;
  logic core_known, axi_known, core_synced, axi_synced;
  int cov_insert_window [9];
  int cov_insert_broadcast [9];
  int cov_insert_broadcast_first [9];
  int cov_insert_blocked;
  int cov_insert_after_capture;
  int cov_insert_after_full;
  int cov_capture_block;
  int cov_full_block;
  int cov_hold;
  int cov_hold_in_flight;
  int cov_two_captures;
  int cov_load_consumers [2][8];
  int cov_pipe_dependents [2][16];
  int cov_split_ages;
  int cov_latency_grants [2][16];
  int cov_latency_apply;
  int cov_in_payload_grant;
  int cov_captured_grant;
  int cov_capture_upper [3];
  int model_errors;
  logic trace;
  int trace_cycle;

  function automatic logic [2:0] operand_class(input logic [81:0] operand);
    logic [14:0] exponent;
    logic [63:0] significand;
    exponent = operand[78:64];
    significand = operand[63:0];
    if (operand[81:80] == 2'b11) return 3'd7;
    if (exponent == 15'd0) return significand == 64'd0 ? 3'd0 : 3'd2;
    if (exponent != 15'h7fff) return significand[63] ? 3'd1 : 3'd3;
    if (!significand[63]) return 3'd3;
    if (significand[62:0] == 63'd0) return 3'd4;
    if (significand[62]) return 3'd5;
    return 3'd6;
  endfunction

  function automatic logic [81:0] window_operand(input logic [3:0] select, input logic [81:0] payload);
    if (select == FROM_PAYLOAD) return payload;
    if (select == FROM_LOAD) return load_data_q;
    if (select <= 4'd4) return window_data[ADD][select - 4'd1];
    return window_data[MUL][select - 4'd5];
  endfunction

  function automatic logic [31:0] latency_register(input int pipe);
    return {15'd0, latency_pending[pipe], 4'd0, latency_written[pipe], 4'd0, latency[pipe]};
  endfunction

  function automatic logic [31:0] merge_bytes(input logic [31:0] old_value, input logic [31:0] new_value, input logic [3:0] strobe);
    logic [31:0] merged;
    for (int b = 0; b < 4; b++)
      merged[8*b +: 8] = strobe[b] ? new_value[8*b +: 8] : old_value[8*b +: 8];
    return merged;
  endfunction

  // register read at the start of the perform cycle
  task automatic read_register(input logic [11:0] address, output logic [31:0] data, output logic [1:0] code);
    int allocated;
    allocated = 0;
    for (int e = 0; e < ENTRIES; e++) allocated += int'(e_allocated[e]);
    data = 32'd0;
    code = OKAY;
    case (address[11:2])
      10'h000: data = 32'h4650_5253;
      10'h001: data = 32'(ENTRIES);
      10'h002: data = {31'd0, count_enable};
      10'h004: data = latency_register(ADD);
      10'h005: data = latency_register(MUL);
      10'h006: data = {14'd0, latency_pending[MUL], latency_pending[ADD], 6'd0, hold_q, dr_valid, 1'b0, 7'(allocated)};
      10'h008: data = counter[CYCLES];
      10'h009: data = counter[ACCEPTED];
      10'h00a: data = counter[ISSUED_ADD];
      10'h00b: data = counter[ISSUED_MUL];
      10'h00c: data = counter[CAPTURES];
      10'h00d: data = counter[HOLD_CYCLES];
      10'h00e: data = counter[DISPATCH_STALLS];
      default: code = SLVERR;
    endcase
  endtask

  task automatic contract_error(input string port, input logic [6:0] tag);
    $error("rename contract: %s presents tag %0d, the destination of the micro-op in the dispatch register", port, tag);
    model_errors++;
  endtask

  task automatic reset_core();
    dr_valid = 1'b0;
    dr_cycles = 0;
    disp_ready_q = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      e_allocated[e] = 1'b0;
      e_granted[e] = 1'b0;
    end
    for (int p = 0; p < 2; p++) begin
      grant_valid_q[p] = 1'b0;
      read_valid_q[p] = 1'b0;
      data_valid_q[p] = 1'b0;
      out_valid_q[p] = 1'b0;
      out_opcode_q[p] = 8'd0;
      out_dst_valid_q[p] = 1'b0;
      out_dst_tag_q[p] = 7'd0;
      out_pc_q[p] = 2'd0;
      out_rc_q[p] = 2'd0;
      for (int i = 0; i < 2; i++) begin
        out_operand_q[p][i] = 82'd0;
        out_class_q[p][i] = 3'd0;
      end
      for (int k = 0; k < 10; k++) line_valid[p][k] = 1'b0;
      for (int k = 0; k < 4; k++) window_valid[p][k] = 1'b0;
      latency[p] = p == ADD ? 4'd4 : 4'd5;
      latency_written[p] = latency[p];
      latency_pending[p] = 1'b0;
      since_grant[p] = 5'd31;
    end
    for (int s = 0; s < 3; s++)
      for (int k = 0; k < 3; k++) history_valid[s][k] = 1'b0;
    wake_valid_q = 1'b0;
    load_valid_q = 1'b0;
    hold_q = 1'b0;
    capture_valid = 1'b0;
    count_enable = 1'b1;
    for (int c = 0; c < 7; c++) counter[c] = 32'd0;
    response_data = 32'd0;
    response_code = OKAY;
  endtask

  task automatic reset_axi();
    awready_q = 1'b0;
    wready_q = 1'b0;
    arready_q = 1'b0;
    aw_held = 1'b0;
    w_held = 1'b0;
    ar_held = 1'b0;
    in_flight = 1'b0;
    bvalid_q = 1'b0;
    rvalid_q = 1'b0;
    bresp_q = OKAY;
    rresp_q = OKAY;
    rdata_q = 32'd0;
  endtask

  always @(posedge clk) begin : cycle
    // values of the ending core cycle
    logic core_sync, axi_sync, unheld, quiet, in_reset, accept, write;
    logic [1:0] state_now;
    logic core_run_now;
    logic broadcast_valid [3];
    logic [6:0] broadcast_tag [3];
    logic [6:0] disp_tag [2];
    logic disp_ready_bit [2];
    logic [81:0] disp_data [2];
    int free_count, free_entry;
    int window_match [2];
    int broadcast_match [2];
    logic [81:0] window_value [2];
    logic [81:0] capture_operand;
    logic grant [2];
    int grant_entry [2];
    logic [3:0] grant_select [2][2];
    logic request_any [2];
    logic [3:0] source_select [2];
    logic grantable;
    longint oldest;
    logic apply_latency [2];
    int candidates, urgent;
    logic next_capture_valid;
    int next_capture_entry, next_capture_source, next_capture_producer, next_capture_timer, next_capture_rank;
    int rank, timer_next;
    logic next_hold;
    logic perform, perform_write;
    logic [31:0] read_data;
    logic [1:0] read_code;
    logic [1:0] write_code;
    logic clear_counters;
    int write_counter;
    logic [31:0] write_counter_value;
    logic released;
    int released_entry;
    logic next_dr_valid, next_write;
    int next_free;
    logic [1:0] next_state;
    logic [3:0] next_count;
    logic clear_valid;
    logic [6:0] clear_tag;
    int count_pipe [2];
    logic event_accept, event_grant [2], event_capture, event_hold, event_stall;

    trace_cycle++;
    core_sync = core_stage2;
    state_now = core_state;
    in_reset = core_state == CORE_RESET;
    quiet = core_state == CORE_QUIET;
    core_run_now = core_state == CORE_RUN;
    unheld = !hold_q;
    accept = disp_valid && disp_ready_q;
    disp_tag[0] = disp_src1_tag;
    disp_tag[1] = disp_src2_tag;
    disp_ready_bit[0] = disp_src1_ready;
    disp_ready_bit[1] = disp_src2_ready;
    disp_data[0] = disp_src1_data;
    disp_data[1] = disp_src2_data;

    // register access performed in this core cycle
    perform = axi_clk_en_q && in_flight && !in_reset;
    perform_write = perform && in_flight_write;
    read_data = 32'd0;
    read_code = OKAY;
    write_code = OKAY;
    clear_counters = 1'b0;
    write_counter = -1;
    write_counter_value = 32'd0;
    if (perform && !in_flight_write)
      read_register(in_flight_address, read_data, read_code);
    if (perform_write) begin
      case (in_flight_address[11:2])
        10'h002, 10'h004, 10'h005: write_code = OKAY;
        10'h008, 10'h009, 10'h00a, 10'h00b, 10'h00c, 10'h00d, 10'h00e:
          if (in_flight_strobe != 4'd0) begin
            write_counter = int'(in_flight_address[11:2]) - 8;
            write_counter_value = merge_bytes(counter[write_counter], in_flight_data, in_flight_strobe);
          end
        default: write_code = SLVERR;
      endcase
      if ((in_flight_address[11:2] == 10'h004 || in_flight_address[11:2] == 10'h005) && in_flight_strobe[0]
          && (in_flight_data[3:0] < 4'd2 || in_flight_data[3:0] > 4'd8))
        write_code = SLVERR;
    end

    clear_valid = dr_valid && dr_dst_valid;
    clear_tag = dr_dst_tag;

    // broadcasts at age 0
    broadcast_valid[ADD] = line_valid[ADD][0];
    broadcast_tag[ADD] = line_tag[ADD][0];
    broadcast_valid[MUL] = line_valid[MUL][0];
    broadcast_tag[MUL] = line_tag[MUL][0];
    broadcast_valid[LOAD] = wake_valid_q;
    broadcast_tag[LOAD] = wake_tag_q;

    free_count = 0;
    free_entry = -1;
    for (int e = ENTRIES - 1; e >= 0; e--)
      if (!e_allocated[e]) begin
        free_count++;
        free_entry = e;
      end
    write = dr_valid && unheld && !capture_valid && free_count > 0;

    // insertion check, window stages 0..8 then broadcast stages 0..8
    for (int i = 0; i < 2; i++) begin
      window_match[i] = -1;
      broadcast_match[i] = -1;
      window_value[i] = dr_data[i];
      if (dr_valid && unheld && !dr_ready[i]) begin
        for (int stage = 8; stage >= 0; stage--) begin
          logic stage_valid, stage_insert;
          logic [6:0] stage_tag;
          logic [81:0] stage_data;
          if (stage < 8) begin
            stage_valid = window_valid[stage / 4][stage % 4];
            stage_insert = window_insert[stage / 4][stage % 4];
            stage_tag = window_tag[stage / 4][stage % 4];
            stage_data = window_data[stage / 4][stage % 4];
          end else begin
            stage_valid = load_valid_q;
            stage_insert = load_insert_q;
            stage_tag = load_tag_q;
            stage_data = load_data_q;
          end
          if (stage_valid && stage_tag == dr_tag[i]) begin
            if (stage_insert) begin
              window_match[i] = stage;
              window_value[i] = stage_data;
            end else
              cov_insert_blocked++;
          end
        end
        for (int stage = 8; stage >= 0; stage--) begin
          logic stage_valid, stage_insert;
          logic [6:0] stage_tag;
          int source, tau;
          source = stage / 3;
          tau = stage % 3;
          if (tau == 0) begin
            stage_valid = broadcast_valid[source];
            stage_insert = broadcast_insert[source];
            stage_tag = broadcast_tag[source];
          end else begin
            stage_valid = history_valid[source][tau];
            stage_insert = history_insert[source][tau];
            stage_tag = history_tag[source][tau];
          end
          if (stage_valid && stage_tag == dr_tag[i]) begin
            if (stage_insert)
              broadcast_match[i] = stage;
            else
              cov_insert_blocked++;
          end
        end
      end
    end

    // capture write of this cycle
    capture_operand = capture_producer == 2'(LOAD) ? load_data_q
                    : window_data[capture_producer[0]][capture_timer - 4'd3];

    // select
    for (int p = 0; p < 2; p++) begin
      grant[p] = 1'b0;
      grant_entry[p] = -1;
      request_any[p] = 1'b0;
      grant_select[p][0] = FROM_PAYLOAD;
      grant_select[p][1] = FROM_PAYLOAD;
      oldest = 0;
      if (unheld && !latency_pending[p])
        for (int e = 0; e < ENTRIES; e++)
          if (e_allocated[e] && !e_granted[e] && int'(e_pipe[e]) == p) begin
            grantable = 1'b1;
            for (int i = 0; i < 2; i++) begin
              logic source_ok;
              source_ok = 1'b0;
              source_select[i] = FROM_PAYLOAD;
              if (e_state[e][i] == IN_PAYLOAD)
                source_ok = 1'b1;
              else if (capture_valid && int'(capture_entry) == e && int'(capture_source) == i)
                source_ok = 1'b1;
              else if (e_state[e][i] == WOKEN) begin
                source_ok = 1'b1;
                source_select[i] = e_producer[e][i] == 2'(ADD) ? 4'd1 + e_timer[e][i] : 4'd5 + e_timer[e][i];
              end else if (e_state[e][i] == WAITING) begin
                if (broadcast_valid[ADD] && broadcast_tag[ADD] == e_tag[e][i]) begin
                  source_ok = 1'b1;
                  source_select[i] = 4'd1;
                end else if (broadcast_valid[MUL] && broadcast_tag[MUL] == e_tag[e][i]) begin
                  source_ok = 1'b1;
                  source_select[i] = 4'd5;
                end else if (broadcast_valid[LOAD] && broadcast_tag[LOAD] == e_tag[e][i]) begin
                  source_ok = 1'b1;
                  source_select[i] = FROM_LOAD;
                end
              end
              grantable = grantable && source_ok;
            end
            if (grantable) begin
              request_any[p] = 1'b1;
              if (!grant[p] || e_age[e] < oldest) begin
                grant[p] = 1'b1;
                grant_entry[p] = e;
                oldest = e_age[e];
                grant_select[p][0] = source_select[0];
                grant_select[p][1] = source_select[1];
              end
            end
          end
    end

    // latency change
    for (int p = 0; p < 2; p++)
      apply_latency[p] = unheld && latency_pending[p] && 32'(since_grant[p]) >= 32'(latency[p]) + 8;

    // capture and hold for the next cycle
    next_capture_valid = 1'b0;
    next_capture_entry = 0;
    next_capture_source = 0;
    next_capture_producer = 0;
    next_capture_timer = 0;
    next_capture_rank = 9;
    urgent = 0;
    candidates = 0;
    for (int e = 0; e < ENTRIES; e++)
      for (int i = 0; i < 2; i++) begin
        logic candidate;
        int producer;
        candidate = 1'b0;
        producer = 0;
        timer_next = 0;
        if (e_allocated[e] && !e_granted[e] && e_state[e][i] == LATE
            && !(capture_valid && int'(capture_entry) == e && int'(capture_source) == i)) begin
          producer = int'(e_producer[e][i]);
          if (unheld) begin
            if (producer != LOAD && (e_timer[e][i] == 4'd4 || e_timer[e][i] == 4'd5)) candidate = 1'b1;
            if (producer == LOAD && e_timer[e][i] == 4'd2) candidate = 1'b1;
            timer_next = int'(e_timer[e][i]) + 1;
          end else begin
            if (producer != LOAD && e_timer[e][i] >= 4'd4 && e_timer[e][i] <= 4'd6) candidate = 1'b1;
            if (producer == LOAD && e_timer[e][i] == 4'd3) candidate = 1'b1;
            timer_next = int'(e_timer[e][i]);
          end
        end
        if (write && e == free_entry && window_match[i] < 0 && broadcast_match[i] == 8) begin
          candidate = 1'b1;
          producer = LOAD;
          timer_next = 3;
        end
        if (candidate) begin
          candidates++;
          if (producer == LOAD || timer_next == 6) begin
            rank = 0;
            urgent++;
          end else
            rank = timer_next == 5 ? 1 : 2;
          if (rank < next_capture_rank) begin
            next_capture_valid = 1'b1;
            next_capture_rank = rank;
            next_capture_entry = e;
            next_capture_source = i;
            next_capture_producer = producer;
            next_capture_timer = timer_next;
          end
        end
      end
    next_hold = urgent >= 2;

    // model checks
    if (!in_reset && core_known && unheld) begin
      for (int e = 0; e < ENTRIES; e++)
        for (int i = 0; i < 2; i++)
          if (e_allocated[e] && !e_granted[e] && e_state[e][i] == LATE
              && !(capture_valid && int'(capture_entry) == e && int'(capture_source) == i)
              && ((e_producer[e][i] != 2'(LOAD) && e_timer[e][i] >= 4'd6)
                  || (e_producer[e][i] == 2'(LOAD) && e_timer[e][i] >= 4'd3))) begin
            $display("MODEL ERROR: entry %0d source %0d left the window uncaptured", e, i + 1);
            model_errors++;
          end
    end

    // rename contract at the input registers
    if (!in_reset && core_known && unheld && !quiet && clear_valid) begin
      if (add_res_valid && add_res_tag == clear_tag) contract_error("add_res", clear_tag);
      if (mul_res_valid && mul_res_tag == clear_tag) contract_error("mul_res", clear_tag);
      if (ld_valid && ld_tag == clear_tag) contract_error("ld", clear_tag);
      if (ld_wake_valid && ld_wake_tag == clear_tag) contract_error("ld_wake", clear_tag);
    end
    if (!in_reset && core_known) begin
      if (accept && dr_valid && !write) begin
        $display("MODEL ERROR: accept into a full dispatch register");
        model_errors++;
      end
      if (hold_q && !capture_valid) begin
        $display("MODEL ERROR: hold without a capture write");
        model_errors++;
      end
    end

    // coverage
    if (!in_reset && core_known) begin
      if (dr_valid && unheld) begin
        for (int i = 0; i < 2; i++) begin
          if (window_match[i] >= 0) begin
            cov_insert_window[window_match[i]]++;
            if (capture_valid) cov_insert_after_capture++;
            if (free_count == 0) cov_insert_after_full++;
          end else if (broadcast_match[i] >= 0 && write) begin
            cov_insert_broadcast[broadcast_match[i]]++;
            if (dr_cycles == 0) cov_insert_broadcast_first[broadcast_match[i]]++;
          end
        end
        if (capture_valid) cov_capture_block++;
        if (free_count == 0) cov_full_block++;
      end
      if (hold_q) begin
        cov_hold++;
        if (grant_valid_q[ADD] || grant_valid_q[MUL])
          if (read_valid_q[ADD] || read_valid_q[MUL]) cov_hold_in_flight++;
      end
      if (capture_valid && next_capture_valid) cov_two_captures++;
      if (capture_valid && int'(capture_entry) >= ENTRIES / 2) cov_capture_upper[capture_producer]++;
      if (unheld) begin
        for (int source = 0; source < 3; source++)
          if (broadcast_valid[source]) begin
            count_pipe[0] = 0;
            count_pipe[1] = 0;
            for (int e = 0; e < ENTRIES; e++)
              if (e_allocated[e] && !e_granted[e]
                  && ((e_state[e][0] == WAITING && e_tag[e][0] == broadcast_tag[source])
                      || (e_state[e][1] == WAITING && e_tag[e][1] == broadcast_tag[source])))
                count_pipe[e_pipe[e]]++;
            for (int p = 0; p < 2; p++)
              if (source == LOAD) cov_load_consumers[p][count_pipe[p] > 7 ? 7 : count_pipe[p]]++;
              else cov_pipe_dependents[p][count_pipe[p] > 15 ? 15 : count_pipe[p]]++;
          end
        for (int p = 0; p < 2; p++)
          if (grant[p]) begin
            cov_latency_grants[p][latency[p]]++;
            if (grant_select[p][0] != FROM_PAYLOAD && grant_select[p][1] != FROM_PAYLOAD
                && grant_select[p][0] != FROM_LOAD && grant_select[p][1] != FROM_LOAD
                && (grant_select[p][0] > 4'd4) != (grant_select[p][1] > 4'd4)) cov_split_ages++;
            if (grant_select[p][0] == FROM_PAYLOAD && grant_select[p][1] == FROM_PAYLOAD) cov_in_payload_grant++;
            if (capture_valid && int'(capture_entry) == grant_entry[p]) cov_captured_grant++;
          end
        for (int p = 0; p < 2; p++) if (apply_latency[p]) cov_latency_apply++;
      end
    end

    if (trace && perform)
      $display("model %0d: perform %s %03h data %08h strobe %h, read %08h code %0d", trace_cycle, in_flight_write ? "write" : "read",
               in_flight_address, in_flight_data, in_flight_strobe, read_data, perform_write ? write_code : read_code);
    if (trace && !in_reset) begin
      for (int p = 0; p < 2; p++)
        if (grant[p])
          $display("model %0d: grant pipe %0d entry %0d selects %0d %0d", trace_cycle, p, grant_entry[p], grant_select[p][0], grant_select[p][1]);
      if (write)
        $display("model %0d: write entry %0d tags %0d %0d ready %b%b window %0d %0d broadcast %0d %0d", trace_cycle, free_entry,
                 dr_tag[0], dr_tag[1], dr_ready[0], dr_ready[1], window_match[0], window_match[1], broadcast_match[0], broadcast_match[1]);
      for (int i = 0; i < 2; i++)
        if (window_match[i] >= 0) $display("model %0d: insertion source %0d stage %0d value %h", trace_cycle, i, window_match[i], window_value[i]);
      if (capture_valid)
        $display("model %0d: capture entry %0d source %0d producer %0d timer %0d", trace_cycle, capture_entry, capture_source, capture_producer, capture_timer);
      for (int s = 0; s < 3; s++)
        if (broadcast_valid[s] && unheld) $display("model %0d: broadcast %0d tag %0d", trace_cycle, s, broadcast_tag[s]);
      if (hold_q) $display("model %0d: held", trace_cycle);
    end

    // events counted in this cycle
    event_accept = accept;
    event_grant[ADD] = grant[ADD];
    event_grant[MUL] = grant[MUL];
    event_capture = capture_valid;
    event_hold = hold_q;
    event_stall = disp_valid && !disp_ready_q;

    // core state update
    if (in_reset) begin
      reset_core();
    end else begin
      // capture write
      if (capture_valid) begin
        row_operand[capture_entry][capture_source] = capture_operand;
        e_state[capture_entry][capture_source] = IN_PAYLOAD;
      end

      if (unheld) begin
        // issue pipeline
        for (int p = 0; p < 2; p++) begin
          out_valid_q[p] = data_valid_q[p];
          if (data_valid_q[p]) begin
            out_opcode_q[p] = data_opcode_q[p];
            out_dst_valid_q[p] = data_dst_valid_q[p];
            out_dst_tag_q[p] = data_dst_tag_q[p];
            out_pc_q[p] = data_pc_q[p];
            out_rc_q[p] = data_rc_q[p];
            for (int i = 0; i < 2; i++) begin
              out_operand_q[p][i] = window_operand(data_select_q[p][i], data_operand_q[p][i]);
              out_class_q[p][i] = operand_class(out_operand_q[p][i]);
            end
          end
          data_valid_q[p] = read_valid_q[p];
          if (read_valid_q[p]) begin
            data_opcode_q[p] = row_opcode[read_entry_q[p]];
            data_dst_valid_q[p] = row_dst_valid[read_entry_q[p]];
            data_dst_tag_q[p] = row_dst_tag[read_entry_q[p]];
            data_pc_q[p] = row_pc[read_entry_q[p]];
            data_rc_q[p] = row_rc[read_entry_q[p]];
            for (int i = 0; i < 2; i++) begin
              data_operand_q[p][i] = row_operand[read_entry_q[p]][i];
              data_select_q[p][i] = read_select_q[p][i];
            end
          end
        end

        // release at the end of S+2
        released = 1'b0;
        for (int p = 0; p < 2; p++)
          if (read_valid_q[p]) begin
            e_allocated[read_entry_q[p]] = 1'b0;
            e_granted[read_entry_q[p]] = 1'b0;
            released = 1'b1;
          end
        for (int p = 0; p < 2; p++) begin
          read_valid_q[p] = grant_valid_q[p];
          read_entry_q[p] = grant_entry_q[p];
          read_select_q[p][0] = grant_select_q[p][0];
          read_select_q[p][1] = grant_select_q[p][1];
          grant_valid_q[p] = grant[p];
          if (grant[p]) begin
            grant_entry_q[p] = 6'(grant_entry[p]);
            grant_select_q[p][0] = grant_select[p][0];
            grant_select_q[p][1] = grant_select[p][1];
          end
        end

        // delay lines
        for (int p = 0; p < 2; p++) begin
          for (int k = 0; k < 9; k++) begin
            line_valid[p][k] = line_valid[p][k + 1];
            line_tag[p][k] = line_tag[p][k + 1];
          end
          line_valid[p][9] = 1'b0;
          if (grant[p] && row_dst_valid[grant_entry[p]]) begin
            line_valid[p][latency[p] + 4'd1] = 1'b1;
            line_tag[p][latency[p] + 4'd1] = row_dst_tag[grant_entry[p]];
          end
        end

        // station sources
        for (int e = 0; e < ENTRIES; e++)
          if (e_allocated[e] && !e_granted[e]) begin
            for (int i = 0; i < 2; i++) begin
              if (capture_valid && int'(capture_entry) == e && int'(capture_source) == i) begin
              end else if (e_state[e][i] == WAITING) begin
                if (broadcast_valid[ADD] && broadcast_tag[ADD] == e_tag[e][i]) begin
                  e_state[e][i] = WOKEN;
                  e_producer[e][i] = 2'(ADD);
                  e_timer[e][i] = 4'd1;
                end else if (broadcast_valid[MUL] && broadcast_tag[MUL] == e_tag[e][i]) begin
                  e_state[e][i] = WOKEN;
                  e_producer[e][i] = 2'(MUL);
                  e_timer[e][i] = 4'd1;
                end else if (broadcast_valid[LOAD] && broadcast_tag[LOAD] == e_tag[e][i]) begin
                  e_state[e][i] = LATE;
                  e_producer[e][i] = 2'(LOAD);
                  e_timer[e][i] = 4'd1;
                end
              end else if (e_state[e][i] == WOKEN && e_timer[e][i] == 4'd3) begin
                e_state[e][i] = LATE;
                e_timer[e][i] = 4'd4;
              end else if (e_state[e][i] != IN_PAYLOAD) begin
                if (e_timer[e][i] != 4'd15) e_timer[e][i] = e_timer[e][i] + 4'd1;
              end
            end
          end
        for (int p = 0; p < 2; p++)
          if (grant[p]) e_granted[grant_entry[p]] = 1'b1;

        // entry write
        if (write) begin
          e_allocated[free_entry] = 1'b1;
          e_granted[free_entry] = 1'b0;
          e_age[free_entry] = age_count;
          age_count++;
          e_pipe[free_entry] = dr_opcode[7];
          row_opcode[free_entry] = dr_opcode;
          row_dst_valid[free_entry] = dr_dst_valid;
          row_dst_tag[free_entry] = dr_dst_tag;
          row_pc[free_entry] = dr_pc;
          row_rc[free_entry] = dr_rc;
          for (int i = 0; i < 2; i++) begin
            e_tag[free_entry][i] = dr_tag[i];
            row_operand[free_entry][i] = window_value[i];
            e_producer[free_entry][i] = 2'(ADD);
            e_timer[free_entry][i] = 4'd0;
            if (dr_ready[i] || window_match[i] >= 0)
              e_state[free_entry][i] = IN_PAYLOAD;
            else if (broadcast_match[i] >= 0) begin
              e_producer[free_entry][i] = 2'(broadcast_match[i] / 3);
              e_timer[free_entry][i] = 4'(broadcast_match[i] % 3 + 1);
              e_state[free_entry][i] = broadcast_match[i] >= 6 ? LATE : WOKEN;
            end else
              e_state[free_entry][i] = WAITING;
          end
        end

        // dispatch register
        if (write || !dr_valid) begin
          dr_valid = accept;
          dr_cycles = 0;
          if (accept) begin
            dr_opcode = disp_opcode;
            dr_dst_valid = disp_dst_valid;
            dr_dst_tag = disp_dst_tag;
            dr_pc = disp_pc;
            dr_rc = disp_rc;
            for (int i = 0; i < 2; i++) begin
              dr_tag[i] = disp_tag[i];
              dr_ready[i] = disp_ready_bit[i];
              dr_data[i] = disp_data[i];
            end
          end
        end else begin
          dr_cycles++;
          for (int i = 0; i < 2; i++)
            if (window_match[i] >= 0) begin
              dr_ready[i] = 1'b1;
              dr_data[i] = window_value[i];
            end
        end

        // window and broadcast history move on
        // a stage moving on with the destination held in the dispatch register loses its
        // insertion-valid bit. The input registers take no clear, because the rename contract
        // keeps that tag off the ports (checked above).
        for (int p = 0; p < 2; p++) begin
          for (int k = 3; k > 0; k--) begin
            window_valid[p][k] = window_valid[p][k - 1];
            window_tag[p][k] = window_tag[p][k - 1];
            window_data[p][k] = window_data[p][k - 1];
            window_insert[p][k] = window_insert[p][k - 1] && !(clear_valid && window_tag[p][k - 1] == clear_tag);
          end
        end
        window_valid[ADD][0] = add_res_valid && !quiet;
        window_tag[ADD][0] = add_res_tag;
        window_data[ADD][0] = add_res_data;
        window_insert[ADD][0] = 1'b1;
        window_valid[MUL][0] = mul_res_valid && !quiet;
        window_tag[MUL][0] = mul_res_tag;
        window_data[MUL][0] = mul_res_data;
        window_insert[MUL][0] = 1'b1;
        load_valid_q = ld_valid && !quiet;
        load_tag_q = ld_tag;
        load_data_q = ld_data;
        load_insert_q = 1'b1;
        for (int source = 0; source < 3; source++) begin
          history_valid[source][2] = history_valid[source][1];
          history_tag[source][2] = history_tag[source][1];
          history_insert[source][2] = history_insert[source][1] && !(clear_valid && history_tag[source][1] == clear_tag);
          history_valid[source][1] = broadcast_valid[source];
          history_tag[source][1] = broadcast_tag[source];
          history_insert[source][1] = broadcast_insert[source] && !(clear_valid && broadcast_tag[source] == clear_tag);
        end
        wake_valid_q = ld_wake_valid && !quiet;
        wake_tag_q = ld_wake_tag;
        broadcast_insert[ADD] = !(clear_valid && line_tag[ADD][0] == clear_tag);
        broadcast_insert[MUL] = !(clear_valid && line_tag[MUL][0] == clear_tag);
        broadcast_insert[LOAD] = 1'b1;

        // latency
        for (int p = 0; p < 2; p++) begin
          if (grant[p]) since_grant[p] = 5'd1;
          else if (since_grant[p] != 5'd31) since_grant[p] = since_grant[p] + 5'd1;
          if (apply_latency[p]) begin
            latency[p] = latency_written[p];
            latency_pending[p] = 1'b0;
          end
        end
      end

      // capture and hold registers
      capture_valid = next_capture_valid;
      capture_entry = 6'(next_capture_entry);
      capture_source = next_capture_source[0];
      capture_producer = 2'(next_capture_producer);
      capture_timer = 4'(next_capture_timer);
      hold_q = next_hold;

      // ready for the next cycle
      next_free = 0;
      for (int e = 0; e < ENTRIES; e++) next_free += int'(!e_allocated[e]);
      next_dr_valid = dr_valid;
      next_write = next_dr_valid && !next_hold && !next_capture_valid && next_free > 0;

      // counters
      if (count_enable) begin
        counter[CYCLES]++;
        if (event_accept) counter[ACCEPTED]++;
        if (event_grant[ADD]) counter[ISSUED_ADD]++;
        if (event_grant[MUL]) counter[ISSUED_MUL]++;
        if (event_capture) counter[CAPTURES]++;
        if (event_hold) counter[HOLD_CYCLES]++;
        if (event_stall) counter[DISPATCH_STALLS]++;
      end

      // register writes
      if (perform_write && write_code == OKAY) begin
        case (in_flight_address[11:2])
          10'h002:
            if (in_flight_strobe[0]) begin
              count_enable = in_flight_data[0];
              clear_counters = in_flight_data[1];
            end
          10'h004, 10'h005:
            if (in_flight_strobe[0]) begin
              latency_written[in_flight_address[2]] = in_flight_data[3:0];
              latency_pending[in_flight_address[2]] = 1'b1;
            end
          default: ;
        endcase
        if (write_counter >= 0) counter[write_counter] = write_counter_value;
        if (clear_counters)
          for (int c = 0; c < 7; c++) counter[c] = 32'd0;
      end
      if (perform) begin
        response_data = perform_write ? 32'd0 : read_data;
        response_code = perform_write ? write_code : read_code;
      end
    end

    // core sequencer
    next_state = core_state;
    next_count = core_count;
    case (core_state)
      CORE_RUN:
        if (!core_sync) begin
          next_state = CORE_STOP;
          next_count = 4'd1;
        end
      CORE_STOP:
        if (core_count >= 4'd5) next_state = CORE_RESET;
        else next_count = core_count + 4'd1;
      CORE_QUIET:
        if (!core_sync) next_state = CORE_RESET;
        else if (core_count >= 4'd8) next_state = CORE_RUN;
        else next_count = core_count + 4'd1;
      default:
        if (core_sync) begin
          next_state = CORE_QUIET;
          next_count = 4'd1;
        end else
          next_state = CORE_RESET;
    endcase
    if (in_reset) core_known = 1'b1;
    if (!in_reset)
      disp_ready_q = next_state == CORE_RUN && !next_hold && (!next_dr_valid || next_write);
    core_state = next_state;
    core_count = next_count;
    core_stage2 = core_stage1;
    core_stage1 = rst_n;

    // control port, at the axi_clk edge that ends this core cycle
    if (axi_clk_en) begin
      logic issue_ok, issue_write, issue_read, responding;
      logic aw_handshake, w_handshake, ar_handshake;
      logic [1:0] next_axi_state;
      axi_sync = axi_stage2;
      case (axi_state)
        AXI_RUN: next_axi_state = axi_sync ? AXI_RUN : AXI_STOP;
        AXI_STOP: next_axi_state = AXI_RESET;
        AXI_QUIET: next_axi_state = axi_sync ? AXI_RUN : AXI_RESET;
        default: next_axi_state = axi_sync ? AXI_QUIET : AXI_RESET;
      endcase
      if (axi_state == AXI_RESET) begin
        reset_axi();
        axi_known = 1'b1;
      end else begin
        issue_ok = axi_state == AXI_RUN && core_run_now && !in_flight && !bvalid_q && !rvalid_q;
        aw_handshake = s_axi_awvalid && awready_q;
        w_handshake = s_axi_wvalid && wready_q;
        ar_handshake = s_axi_arvalid && arready_q;
        issue_write = issue_ok && aw_held && w_held;
        issue_read = issue_ok && !issue_write && ar_held;
        responding = in_flight;

        if (bvalid_q && s_axi_bready) bvalid_q = 1'b0;
        if (rvalid_q && s_axi_rready) rvalid_q = 1'b0;
        if (responding) begin
          if (in_flight_write) begin
            bvalid_q = 1'b1;
            bresp_q = response_code;
          end else begin
            rvalid_q = 1'b1;
            rdata_q = response_data;
            rresp_q = response_code;
          end
        end

        in_flight = issue_write || issue_read;
        if (issue_write) begin
          in_flight_write = 1'b1;
          in_flight_address = aw_address;
          in_flight_data = w_data;
          in_flight_strobe = w_strobe;
          aw_held = 1'b0;
          w_held = 1'b0;
        end
        if (issue_read) begin
          in_flight_write = 1'b0;
          in_flight_address = ar_address;
          ar_held = 1'b0;
        end
        if (aw_handshake) begin
          aw_held = 1'b1;
          aw_address = s_axi_awaddr;
        end
        if (w_handshake) begin
          w_held = 1'b1;
          w_data = s_axi_wdata;
          w_strobe = s_axi_wstrb;
        end
        if (ar_handshake) begin
          ar_held = 1'b1;
          ar_address = s_axi_araddr;
        end

        // outputs are low from the cycle after the synchronized reset is first seen
        if (next_axi_state != AXI_RUN) begin
          bvalid_q = 1'b0;
          rvalid_q = 1'b0;
        end
        awready_q = !aw_held && next_axi_state == AXI_RUN && core_run_now;
        wready_q = !w_held && next_axi_state == AXI_RUN && core_run_now;
        arready_q = !ar_held && next_axi_state == AXI_RUN && core_run_now;
      end
      axi_state = next_axi_state;
      axi_stage2 = axi_stage1;
      axi_stage1 = axi_rst_n;
    end
    axi_clk_en_q = axi_clk_en;

    // outputs
    disp_ready <= disp_ready_q;
    pipe_hold <= hold_q;
    ld_hold <= hold_q;
    add_iss_valid <= out_valid_q[ADD];
    add_iss_opcode <= out_opcode_q[ADD];
    add_iss_dst_valid <= out_dst_valid_q[ADD];
    add_iss_dst_tag <= out_dst_tag_q[ADD];
    add_iss_pc <= out_pc_q[ADD];
    add_iss_rc <= out_rc_q[ADD];
    add_iss_src1_data <= out_operand_q[ADD][0];
    add_iss_src2_data <= out_operand_q[ADD][1];
    add_iss_src1_class <= out_class_q[ADD][0];
    add_iss_src2_class <= out_class_q[ADD][1];
    add_iss_latency <= latency[ADD];
    mul_iss_valid <= out_valid_q[MUL];
    mul_iss_opcode <= out_opcode_q[MUL];
    mul_iss_dst_valid <= out_dst_valid_q[MUL];
    mul_iss_dst_tag <= out_dst_tag_q[MUL];
    mul_iss_pc <= out_pc_q[MUL];
    mul_iss_rc <= out_rc_q[MUL];
    mul_iss_src1_data <= out_operand_q[MUL][0];
    mul_iss_src2_data <= out_operand_q[MUL][1];
    mul_iss_src1_class <= out_class_q[MUL][0];
    mul_iss_src2_class <= out_class_q[MUL][1];
    mul_iss_latency <= latency[MUL];
    s_axi_awready <= awready_q;
    s_axi_wready <= wready_q;
    s_axi_arready <= arready_q;
    s_axi_bvalid <= bvalid_q;
    s_axi_bresp <= bresp_q;
    s_axi_rvalid <= rvalid_q;
    s_axi_rdata <= rdata_q;
    s_axi_rresp <= rresp_q;
    scan_out <= 16'd0;

    obs_core_state <= core_state;
    obs_axi_state <= axi_state;
    obs_latency[ADD] <= latency[ADD];
    obs_latency[MUL] <= latency[MUL];
    obs_capture <= capture_valid;
    obs_both_request <= request_any[ADD] && request_any[MUL];
    if (core_known && core_state != CORE_RESET) core_synced = 1'b1;
    if (axi_known && axi_state != AXI_RESET) axi_synced = 1'b1;
    obs_core_known <= core_synced;
    obs_axi_known <= axi_synced;
  end

  initial begin
    trace = $test$plusargs("trace");
    trace_cycle = 0;
    core_known = 1'b0;
    axi_known = 1'b0;
    core_synced = 1'b0;
    axi_synced = 1'b0;
    obs_core_known = 1'b0;
    obs_axi_known = 1'b0;
    // the model starts running, so it is known only once a whole reset has passed
    core_stage1 = 1'b1;
    core_stage2 = 1'b1;
    core_state = CORE_RUN;
    core_count = 4'd0;
    axi_stage1 = 1'b1;
    axi_stage2 = 1'b1;
    axi_state = AXI_RUN;
    model_errors = 0;
    cov_insert_blocked = 0;
    cov_insert_after_capture = 0;
    cov_insert_after_full = 0;
    cov_capture_block = 0;
    cov_full_block = 0;
    cov_hold = 0;
    cov_hold_in_flight = 0;
    cov_two_captures = 0;
    cov_split_ages = 0;
    cov_latency_apply = 0;
    cov_in_payload_grant = 0;
    cov_captured_grant = 0;
    for (int k = 0; k < 3; k++) cov_capture_upper[k] = 0;
    for (int k = 0; k < 9; k++) begin
      cov_insert_window[k] = 0;
      cov_insert_broadcast[k] = 0;
      cov_insert_broadcast_first[k] = 0;
    end
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < 8; k++) cov_load_consumers[p][k] = 0;
      for (int k = 0; k < 16; k++) begin
        cov_pipe_dependents[p][k] = 0;
        cov_latency_grants[p][k] = 0;
      end
    end
    age_count = 0;
  end

endmodule
