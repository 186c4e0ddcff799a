module grf_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import grf_pkg::*;
  import grf_top_bench_pkg::*;

  // RUN SETTINGS

  real core_period = 0.833;
  real fab_period = 1.0;
  real csr_period = 4.0;
  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  bit trace = 1'b0;

  // CLOCKS

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic csr_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #0.137;
    forever #(fab_period / 2.0) fab_clk = ~fab_clk;
  end

  initial begin
    #0.711;
    forever #(csr_period / 2.0) csr_clk = ~csr_clk;
  end

  // DUT PORTS

  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;
  logic csr_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  logic [5:0] disp_valid = '0;
  logic [127:0] disp_data[6];
  logic [5:0] disp_ready;
  logic [5:0] opnd_valid;
  logic [255:0] opnd_data0[6];
  logic [255:0] opnd_data1[6];
  logic [255:0] opnd_data2[6];
  logic [33:0] opnd_info[6];
  logic [5:0] opnd_credit = '0;
  logic [5:0] res_valid = '0;
  logic [255:0] res_data[6];
  logic [31:0] res_info[6];
  logic [5:0] res_credit;
  logic [5:0] res_link;

  logic ret_valid = 1'b0;
  logic [2:0] ret_eu = '0;
  logic [1:0] ret_thread = '0;
  logic [6:0] ret_reg = '0;
  logic [511:0] ret_data = '0;
  logic [5:0] ret_credit;
  logic ret_link;
  logic snd_valid;
  logic [2:0] snd_eu;
  logic [31:0] snd_desc;
  logic [511:0] snd_data;
  logic snd_link;
  logic snd_credit = 1'b0;

  logic [575:0] fab_in = '0;
  logic [575:0] fab_out;

  logic csr_req = 1'b0;
  logic csr_write = 1'b0;
  logic [7:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic csr_ack;
  logic [31:0] csr_rdata;

  initial begin
    for (int e = 0; e < EUS; e++) begin
      disp_data[e] = '0;
      res_data[e] = '0;
      res_info[e] = '0;
    end
  end

`define GRF_TOP_TB_EU(n) \
    .eu``n``_disp_valid  (disp_valid[n]), \
    .eu``n``_disp_data   (disp_data[n]), \
    .eu``n``_disp_ready  (disp_ready[n]), \
    .eu``n``_opnd_valid  (opnd_valid[n]), \
    .eu``n``_opnd_data0  (opnd_data0[n]), \
    .eu``n``_opnd_data1  (opnd_data1[n]), \
    .eu``n``_opnd_data2  (opnd_data2[n]), \
    .eu``n``_opnd_info   (opnd_info[n]), \
    .eu``n``_opnd_credit (opnd_credit[n]), \
    .eu``n``_res_valid   (res_valid[n]), \
    .eu``n``_res_data    (res_data[n]), \
    .eu``n``_res_info    (res_info[n]), \
    .eu``n``_res_credit  (res_credit[n]), \
    .eu``n``_res_link    (res_link[n]),

  grf_top dut (
    .core_clk   (core_clk),
    .fab_clk    (fab_clk),
    .csr_clk    (csr_clk),
    .core_rst_n (core_rst_n),
    .fab_rst_n  (fab_rst_n),
    .csr_rst_n  (csr_rst_n),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    `GRF_TOP_TB_EU(0)
    `GRF_TOP_TB_EU(1)
    `GRF_TOP_TB_EU(2)
    `GRF_TOP_TB_EU(3)
    `GRF_TOP_TB_EU(4)
    `GRF_TOP_TB_EU(5)
    .ret_valid  (ret_valid),
    .ret_eu     (ret_eu),
    .ret_thread (ret_thread),
    .ret_reg    (ret_reg),
    .ret_data   (ret_data),
    .ret_credit (ret_credit),
    .ret_link   (ret_link),
    .snd_valid  (snd_valid),
    .snd_eu     (snd_eu),
    .snd_desc   (snd_desc),
    .snd_data   (snd_data),
    .snd_link   (snd_link),
    .snd_credit (snd_credit),
    .fab_in     (fab_in),
    .fab_out    (fab_out),
    .csr_req    (csr_req),
    .csr_write  (csr_write),
    .csr_addr   (csr_addr),
    .csr_wdata  (csr_wdata),
    .csr_ack    (csr_ack),
    .csr_rdata  (csr_rdata)
  );

`undef GRF_TOP_TB_EU

  // ERRORS

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) $display("BENCH FAIL at %0t ps: %s", $realtime, message);
  endfunction

  // CORE RESET TRACKING

  longint cycle = 0;
  int core_fall_edges = 0;   // edges sampled with the pin low
  int core_rise_edges = 100; // edges sampled with the pin high since it rose
  bit core_reset_seen = 1'b0;
  longint core_release_cycle = 0;
  int link_rise_edge = -1;

  // Registers power up with any value and take the first reset a few edges after the pin, so the outputs are
  // ignored until the first flush.
  bit core_outputs_defined = 1'b0;

  // Outputs are at rest from the fifth edge with the pin low through the third edge after it rises.
  function automatic bit core_quiet_window();
    return (!core_rst_n && core_fall_edges >= 5) || (core_rst_n && core_rise_edges <= 3);
  endfunction

  // SCOREBOARD STATE

  grf_model_pkg::grf_eu_reference board[EUS];
  eu_lane lanes[EUS];
  bit dispatch_hold[EUS];
  bit dispatch_gaps = 1'b0;
  bit quiet_at_present[EUS];
  longint presented_at[EUS];
  longint accepted_count[EUS];

  int busy[EUS][512];
  int writers[EUS][512];
  bit ret_pending[EUS][512];
  longint last_write[EUS][512];

  logic [1:0] ctrl_value = 2'b11;

  bit measure = 1'b0;
  longint first_operand[EUS];
  longint last_operand[EUS];
  longint rule_cycles[EUS];
  longint passes_seen[EUS];
  longint broadcast_seen[EUS];
  longint payloads_seen[EUS];
  logic [255:0] last_sources[EUS][3];  // sources of each EU's latest pass
  longint last_pass_at[EUS];
  longint last_ret_credit_at[EUS];

  // EXECUTION PIPE MODELS

  result_item pipe_driven[EUS];
  int pipe_result_credits[EUS];
  int pipe_full[EUS];
  int pipe_initial[EUS];
  int pipe_refill[EUS];
  int pipe_extra[EUS];
  bit pipe_initial_hold[EUS];
  bit pipe_refill_hold[EUS];
  bit pipe_result_hold[EUS];
  bit pipe_up[EUS];
  bit pipe_link_before[EUS];
  bit res_zero_seen[EUS];
  int pipe_latency = 2;
  int pipe_latency_spread = 0;
  int opnd_block_credits[EUS];
  bit inject_at_rise = 1'b0;

  logic [5:0] next_opnd_credit;
  logic [5:0] next_res_valid;
  logic [255:0] next_res_data[EUS];
  logic [31:0] next_res_info[EUS];
  logic [5:0] next_disp_valid;
  logic [127:0] next_disp_data[EUS];

  // DATA PORT MODEL

  return_item return_queue[$];
  return_item ret_driven;
  int ret_credits[EUS];
  bit ret_up = 1'b0;
  bit ret_link_before = 1'b0;
  bit ret_hold = 1'b0;
  bit directed_returns = 1'b0;  // the test orders returns against readers itself
  bit ret_zero_seen[EUS];
  longint returns_accepted = 0;
  int returns_to[EUS];  // returns accepted for each EU since the last core reset

  int snd_full = 4;
  int snd_initial = 0;
  int snd_refill = 0;
  int snd_extra = 0;
  bit snd_initial_hold = 1'b0;
  bit snd_refill_hold = 1'b0;
  int snd_block_credits = 0;
  bit snd_up = 1'b0;
  bit snd_link_before = 1'b0;
  int snd_order[$];

  logic next_ret_valid;
  logic [2:0] next_ret_eu;
  logic [1:0] next_ret_thread;
  logic [6:0] next_ret_reg;
  logic [511:0] next_ret_data;
  logic next_snd_credit;

  initial begin
    for (int e = 0; e < EUS; e++) begin
      board[e] = new($sformatf("eu%0d", e));
      lanes[e] = new();
      dispatch_hold[e] = 1'b0;
      quiet_at_present[e] = 1'b0;
      presented_at[e] = 0;
      accepted_count[e] = 0;
      for (int r = 0; r < 512; r++) begin
        busy[e][r] = 0;
        writers[e][r] = 0;
        ret_pending[e][r] = 1'b0;
        last_write[e][r] = 0;
      end
      first_operand[e] = -1;
      last_operand[e] = -1;
      rule_cycles[e] = 0;
      passes_seen[e] = 0;
      broadcast_seen[e] = 0;
      payloads_seen[e] = 0;
      pipe_driven[e] = null;
      pipe_result_credits[e] = 0;
      pipe_full[e] = 12;
      pipe_initial[e] = 0;
      pipe_refill[e] = 0;
      pipe_extra[e] = 0;
      pipe_initial_hold[e] = 1'b0;
      pipe_refill_hold[e] = 1'b0;
      pipe_result_hold[e] = 1'b0;
      pipe_up[e] = 1'b0;
      pipe_link_before[e] = 1'b0;
      res_zero_seen[e] = 1'b0;
      opnd_block_credits[e] = 0;
      ret_credits[e] = 0;
      ret_zero_seen[e] = 1'b0;
      returns_to[e] = 0;
      next_res_data[e] = '0;
      next_res_info[e] = '0;
      next_disp_data[e] = '0;
    end
    ret_driven = null;
    next_opnd_credit = '0;
    next_res_valid = '0;
    next_disp_valid = '0;
    next_ret_valid = 1'b0;
    next_ret_eu = '0;
    next_ret_thread = '0;
    next_ret_reg = '0;
    next_ret_data = '0;
    next_snd_credit = 1'b0;
  end

  // BUSY REGISTERS

  function automatic void mark(input int eu, input int reads[$], input int writes[$], input int delta);
    foreach (reads[i]) busy[eu][reads[i]] += delta;
    foreach (writes[i]) begin
      busy[eu][writes[i]] += delta;
      writers[eu][writes[i]] += delta;
      if (delta < 0) last_write[eu][writes[i]] = cycle;
    end
  endfunction

  function automatic bit blocked_by_return(int eu, logic [127:0] insn);
    int reads[$];
    int writes[$];
    touched_registers(insn, reads, writes);
    foreach (reads[i]) if (ret_pending[eu][reads[i]]) return 1'b1;
    foreach (writes[i]) if (ret_pending[eu][writes[i]]) return 1'b1;
    return 1'b0;
  endfunction

  function automatic int pair_next(int pair);
    return (pair & 384) + ((pair + 1) & 127);
  endfunction

  function automatic void queue_return(int eu, int thread, int number, logic [511:0] data);
    return_item item;
    item = new();
    item.eu = eu;
    item.thread = thread;
    item.number = number;
    item.data = data;
    return_queue.push_back(item);
    if (eu < EUS) begin
      ret_pending[eu][thread * 128 + number] = 1'b1;
      ret_pending[eu][pair_next(thread * 128 + number)] = 1'b1;
    end
  endfunction

  function automatic void refresh_return_pending();
    for (int e = 0; e < EUS; e++)
      for (int r = 0; r < 512; r++) ret_pending[e][r] = 1'b0;
    for (int e = 0; e < EUS; e++)
      foreach (lanes[e].returns[i]) begin
        ret_pending[e][lanes[e].returns[i]] = 1'b1;
        ret_pending[e][pair_next(lanes[e].returns[i])] = 1'b1;
      end
    foreach (return_queue[i])
      if (return_queue[i].eu < EUS) begin
        int pair;
        pair = return_queue[i].thread * 128 + return_queue[i].number;
        ret_pending[return_queue[i].eu][pair] = 1'b1;
        ret_pending[return_queue[i].eu][pair_next(pair)] = 1'b1;
      end
  endfunction

  // A change of CTRL is uncertain at the core from its start until well after it completes, and the two bits
  // may cross apart. Meanwhile the reference gets both extremes in alternate cycles.
  bit ctrl_uncertain = 1'b0;
  longint ctrl_settled = 0;
  logic [1:0] ctrl_low;
  logic [1:0] ctrl_high;

  function automatic void ctrl_change_start(logic [1:0] previous, logic [1:0] value);
    ctrl_uncertain = 1'b1;
    ctrl_settled = -1;
    ctrl_low = previous & value;
    ctrl_high = previous | value;
  endfunction

  function automatic void ctrl_change_end();
    ctrl_settled = cycle + 16;
  endfunction

  function automatic void track_ctrl();
    if (!ctrl_uncertain) return;
    if (ctrl_settled >= 0 && cycle >= ctrl_settled) begin
      for (int e = 0; e < EUS; e++) board[e].set_enables(cycle, ctrl_value);
      ctrl_uncertain = 1'b0;
    end else begin
      for (int e = 0; e < EUS; e++) board[e].set_enables(cycle, cycle % 2 == 0 ? ctrl_low : ctrl_high);
    end
  endfunction

  // CORE RESET FLUSH

  // Everything in flight is lost; a dispatch still presented stays valid, so it stays counted.
  function automatic void flush_core();
    for (int e = 0; e < EUS; e++) begin
      board[e].core_reset();
      lanes[e].clear_flights();
      lanes[e].clear_payloads();
      lanes[e].clear_results();
      lanes[e].clear_accepted();
      pipe_driven[e] = null;
      lanes[e].clear_returns();
      for (int r = 0; r < 512; r++) begin
        busy[e][r] = 0;
        writers[e][r] = 0;
        last_write[e][r] = cycle;
      end
      if (next_disp_valid[e]) begin
        int reads[$];
        int writes[$];
        touched_registers(next_disp_data[e], reads, writes);
        mark(e, reads, writes, 1);
      end
      opnd_block_credits[e] = 0;
      broadcast_seen[e] = 0;
      returns_to[e] = 0;
    end
    ret_driven = null;
    snd_block_credits = 0;
    refresh_return_pending();
    core_outputs_defined = 1'b1;
  endfunction

  // RESET CHECKS

  function automatic void check_reset_outputs();
    if (core_quiet_window()) begin
      if (disp_ready !== '0) fail($sformatf("disp_ready %b in core reset", disp_ready));
      if (opnd_valid !== '0) fail($sformatf("opnd_valid %b in core reset", opnd_valid));
      if (res_credit !== '0) fail($sformatf("res_credit %b in core reset", res_credit));
      if (res_link !== '0) fail($sformatf("res_link %b in core reset", res_link));
      if (ret_credit !== '0) fail($sformatf("ret_credit %b in core reset", ret_credit));
      if (ret_link !== 1'b0) fail("ret_link high in core reset");
      if (snd_valid !== 1'b0) fail("snd_valid high in core reset");
      if (snd_link !== 1'b0) fail("snd_link high in core reset");
    end
    if (!core_rst_n) link_rise_edge = -1;
    if (core_rst_n && core_reset_seen && link_rise_edge < 0 && {res_link, ret_link, snd_link} === '1)
      link_rise_edge = core_rise_edges;
    if (core_rst_n && core_reset_seen) begin
      if (core_rise_edges <= 5 && {res_link, ret_link, snd_link} !== '0)
        fail($sformatf("link high at edge %0d after core_rst_n rose (res %b ret %b snd %b)",
                       core_rise_edges, res_link, ret_link, snd_link));
      if (core_rise_edges >= 8 && {res_link, ret_link, snd_link} !== '1)
        fail($sformatf("link low at edge %0d after core_rst_n rose (res %b ret %b snd %b)",
                       core_rise_edges, res_link, ret_link, snd_link));
    end
  endfunction

  // DISPATCH

  function automatic void accept_dispatch();
    for (int e = 0; e < EUS; e++)
      if (next_disp_valid[e] && disp_ready[e] === 1'b1) begin
        flight item;
        item = new();
        item.insn = next_disp_data[e];
        item.passes = 0;
        item.expected = 0;
        touched_registers(item.insn, item.reads, item.writes);
        lanes[e].push_flights(item);
        if (trace) $display("%0d: eu%0d dispatch %h", cycle, e, item.insn);
        void'(board[e].push_instruction(item.insn, presented_at[e], quiet_at_present[e]));
        void'(lanes[e].pop_dispatch());
        accepted_count[e]++;
        next_disp_valid[e] = 1'b0;
      end
  endfunction

  // Tags count as settled only when no write to the source registers is in flight or recent.
  function automatic void present_dispatch();
    for (int e = 0; e < EUS; e++) begin
      if (!next_disp_valid[e]) begin
        next_disp_data[e] = {$urandom, $urandom, $urandom, $urandom};
        if (lanes[e].dispatch.size() > 0 && !dispatch_hold[e] && !(dispatch_gaps && $urandom_range(3) == 0)
            && (directed_returns || !blocked_by_return(e, lanes[e].dispatch[0]))) begin
          logic [127:0] insn;
          int reads[$];
          int writes[$];
          insn = lanes[e].dispatch[0];
          quiet_at_present[e] = 1'b1;
          for (int s = 0; s < source_count(insn); s++) begin
            int r;
            r = insn[I_THREAD +: 2] * 128 + source_of(insn, s)[R_REG +: 7];
            if (writers[e][r] != 0 || cycle - last_write[e][r] <= 96) quiet_at_present[e] = 1'b0;
          end
          presented_at[e] = cycle;
          touched_registers(insn, reads, writes);
          mark(e, reads, writes, 1);
          next_disp_valid[e] = 1'b1;
          next_disp_data[e] = insn;
        end
      end
    end
  endfunction

  // SENDS AT THE HEAD

  function automatic bit send_at_head(int eu);
    if (lanes[eu].flights.size() == 0) return 1'b0;
    return is_send(lanes[eu].flights[0].insn);
  endfunction

  function automatic void advance_heads();
    for (int e = 0; e < EUS; e++)
      while (send_at_head(e)) begin
        payload_item item;
        flight head;
        head = lanes[e].pop_flights();
        item = new();
        item.reads = head.reads;
        lanes[e].push_payloads(item);
      end
  endfunction

  // OPERANDS

  function automatic void check_operands();
    for (int e = 0; e < EUS; e++)
      if (opnd_valid[e] === 1'b1) begin
        logic [33:0] info;
        logic [255:0] bus[3];
        logic [7:0] opcode;
        logic [7:0] mask;
        int pass;
        result_item result;

        info = opnd_info[e];
        bus[0] = opnd_data0[e];
        bus[1] = opnd_data1[e];
        bus[2] = opnd_data2[e];
        for (int s = 0; s < 3; s++) last_sources[e][s] = bus[s];
        last_pass_at[e] = cycle;
        passes_seen[e]++;
        if (measure) begin
          if (first_operand[e] < 0) first_operand[e] = cycle;
          last_operand[e] = cycle;
        end
        if (opnd_block_credits[e] <= 0) fail($sformatf("eu%0d operand pass without an operand credit", e));
        else opnd_block_credits[e]--;
        pipe_refill[e]++;

        if (trace) $display("%0d: eu%0d pass %h", cycle, e, info);
        board[e].observe_pass(cycle, info, bus[0], bus[1], bus[2]);

        // Result of the pass; bytes that the mask leaves out carry noise.
        pass = info[O_PASS +: 2];
        opcode = info[O_OPCODE +: 8];
        mask = grf_model_pkg::result_mask(opcode, pass);
        result = new();
        for (int i = 0; i < 8; i++) begin
          result.data[32 * i +: 32] = grf_model_pkg::lane_result(opcode, bus[0][32 * i +: 32], bus[1][32 * i +: 32],
                                                                 bus[2][32 * i +: 32]);
          if (info[O_COLLAPSED] ? i > 0 : !mask[i]) result.data[32 * i +: 32] = $urandom;
        end
        result.info = {mask, 1'($urandom), info[22:0]};
        result.ready = cycle + pipe_latency + (pipe_latency_spread > 0 ? $urandom_range(pipe_latency_spread) : 0);
        result.last = 1'b0;
        lanes[e].push_results(result);

        if (lanes[e].flights.size() == 0) begin
          fail($sformatf("eu%0d operand pass with no instruction outstanding", e));
        end else begin
          flight head;
          head = lanes[e].flights[0];
          if (head.passes == 0) head.expected = info[O_COLLAPSED] ? 1 : insn_lanes(head.insn) / 8;
          if (may_broadcast(head.insn)) broadcast_seen[e]++;
          head.passes++;
          if (head.passes >= head.expected) begin
            int none[$];
            mark(e, head.reads, none, -1);
            result.last = 1'b1;
            result.writes = head.writes;
            void'(lanes[e].pop_flights());
          end
        end
      end
  endfunction

  // EXECUTION PIPES

  function automatic bit result_ready(int eu);
    if (lanes[eu].results.size() == 0) return 1'b0;
    return lanes[eu].results[0].ready <= cycle;
  endfunction

  function automatic void run_pipes();
    for (int e = 0; e < EUS; e++) begin
      bit link;
      link = core_outputs_defined && res_link[e] === 1'b1;

      if (core_outputs_defined && res_credit[e] === 1'b1) begin
        if (pipe_result_credits[e] >= 8) fail($sformatf("eu%0d res_credit beyond eight", e));
        else pipe_result_credits[e]++;
        if (lanes[e].accepted.size() == 0) begin
          fail($sformatf("eu%0d res_credit with no result outstanding", e));
        end else begin
          result_item done;
          done = lanes[e].pop_accepted();
          board[e].observe_result_credit(cycle);
          if (done.last) begin
            int none[$];
            mark(e, none, done.writes, -1);
          end
        end
      end

      if (next_res_valid[e] && pipe_driven[e] != null && link) lanes[e].push_accepted(pipe_driven[e]);
      pipe_driven[e] = null;
      if (next_opnd_credit[e] && link)
        opnd_block_credits[e] = opnd_block_credits[e] >= 15 ? 15 : opnd_block_credits[e] + 1;

      if (!link) pipe_up[e] = 1'b0;
      if (link && !pipe_link_before[e]) begin
        pipe_up[e] = 1'b1;
        pipe_result_credits[e] = 8;
        lanes[e].clear_results();
        lanes[e].clear_accepted();
        pipe_initial[e] = pipe_full[e];
        pipe_refill[e] = 0;
        opnd_block_credits[e] = 0;
      end
      pipe_link_before[e] = link;

      next_opnd_credit[e] = 1'b0;
      next_res_valid[e] = 1'b0;
      next_res_data[e] = {8{$urandom}};
      next_res_info[e] = $urandom;
      if (pipe_up[e]) begin
        if (pipe_extra[e] > 0) begin
          next_opnd_credit[e] = 1'b1;
          pipe_extra[e]--;
        end else if (!pipe_initial_hold[e] && pipe_initial[e] > 0) begin
          next_opnd_credit[e] = 1'b1;
          pipe_initial[e]--;
        end else if (!pipe_refill_hold[e] && pipe_refill[e] > 0) begin
          next_opnd_credit[e] = 1'b1;
          pipe_refill[e]--;
        end
        if (lanes[e].results.size() > 0 && pipe_result_credits[e] == 0) res_zero_seen[e] = 1'b1;
        if (!pipe_result_hold[e] && pipe_result_credits[e] > 0 && lanes[e].results.size() > 0
            && result_ready(e)) begin
          result_item item;
          item = lanes[e].pop_results();
          next_res_valid[e] = 1'b1;
          next_res_data[e] = item.data;
          next_res_info[e] = item.info;
          pipe_result_credits[e]--;
          pipe_driven[e] = item;
        end
      end
      // A result and a credit in the last cycle before the link rises, which the block must drop.
      if (inject_at_rise && core_rst_n && core_rise_edges == 4) begin
        next_res_valid[e] = 1'b1;
        next_res_info[e] = {8'hff, 24'($urandom)};
        next_opnd_credit[e] = 1'b1;
        pipe_driven[e] = null;
      end
    end
  endfunction

  // DATA PORT: RETURNS

  function automatic bit pair_busy(int eu, int thread, int number);
    if (busy[eu][thread * 128 + number] != 0 || busy[eu][pair_next(thread * 128 + number)] != 0) return 1'b1;
    return board[eu].pair_busy(thread, number, cycle);
  endfunction

  function automatic void run_returns();
    bit link;
    link = core_outputs_defined && ret_link === 1'b1;

    for (int e = 0; e < EUS; e++)
      if (core_outputs_defined && ret_credit[e] === 1'b1) begin
        if (trace) $display("%0d: ret_credit[%0d]", cycle, e);
        last_ret_credit_at[e] = cycle;
        if (ret_credits[e] >= 2) fail($sformatf("ret_credit[%0d] beyond two", e));
        else ret_credits[e]++;
        if (lanes[e].returns.size() == 0) begin
          fail($sformatf("ret_credit[%0d] with no return outstanding", e));
        end else begin
          int pair;
          pair = lanes[e].pop_returns();
          if (trace) $display("%0d: eu%0d return credited, %0d outstanding", cycle, e, lanes[e].returns.size());
          last_write[e][pair] = cycle;
          last_write[e][pair_next(pair)] = cycle;
          refresh_return_pending();
        end
      end

    if (next_ret_valid && link && ret_driven != null) begin
      if (ret_driven.eu < EUS) begin
        if (trace) $display("%0d: return to eu%0d t%0d r%0d", cycle, ret_driven.eu, ret_driven.thread, ret_driven.number);
        board[ret_driven.eu].push_return(ret_driven.thread, ret_driven.number, ret_driven.data, directed_returns);
        lanes[ret_driven.eu].push_returns(ret_driven.thread * 128 + ret_driven.number);
        returns_to[ret_driven.eu]++;
        if (trace) $display("%0d: eu%0d %0d returns outstanding", cycle, ret_driven.eu, lanes[ret_driven.eu].returns.size());
        returns_accepted++;
      end
    end
    ret_driven = null;

    if (!link) ret_up = 1'b0;
    if (link && !ret_link_before) begin
      ret_up = 1'b1;
      for (int e = 0; e < EUS; e++) begin
        ret_credits[e] = 2;
        lanes[e].clear_returns();
      end
      refresh_return_pending();
    end
    ret_link_before = link;

    next_ret_valid = 1'b0;
    next_ret_eu = 3'($urandom);
    next_ret_thread = 2'($urandom);
    next_ret_reg = 7'($urandom);
    next_ret_data = {16{$urandom}};
    if (ret_up && !ret_hold) begin
      for (int i = 0; i < return_queue.size() && i < 12; i++) begin
        return_item item;
        item = return_queue[i];
        if (item.eu < EUS) begin
          if (ret_credits[item.eu] == 0) begin
            ret_zero_seen[item.eu] = 1'b1;
            continue;
          end
          if (!directed_returns && pair_busy(item.eu, item.thread, item.number)) continue;
        end
        return_queue.delete(i);
        next_ret_valid = 1'b1;
        next_ret_eu = item.eu[2:0];
        next_ret_thread = item.thread[1:0];
        next_ret_reg = item.number[6:0];
        next_ret_data = item.data;
        if (item.eu < EUS) ret_credits[item.eu]--;
        ret_driven = item;
        break;
      end
    end
    if (inject_at_rise && core_rst_n && core_rise_edges == 4) begin
      next_ret_valid = 1'b1;
      next_ret_eu = 3'($urandom_range(5));
      ret_driven = null;
    end
  endfunction

  // DATA PORT: SEND PAYLOADS

  function automatic void run_sends();
    bit link;
    link = core_outputs_defined && snd_link === 1'b1;

    if (next_snd_credit && link) snd_block_credits = snd_block_credits >= 15 ? 15 : snd_block_credits + 1;

    if (core_outputs_defined && snd_valid === 1'b1) begin
      int eu;
      eu = snd_eu;
      if (snd_block_credits <= 0) fail("send payload without a send credit");
      else snd_block_credits--;
      snd_refill++;
      snd_order.push_back(eu);
      if (eu >= EUS || lanes[eu].payloads.size() == 0) begin
        fail($sformatf("send payload from eu%0d, which has no send outstanding", eu));
      end else begin
        payload_item item;
        int none[$];
        item = lanes[eu].pop_payloads();
        payloads_seen[eu]++;
        board[eu].observe_send(cycle, snd_desc, snd_data);
        mark(eu, item.reads, none, -1);
      end
    end

    if (!link) snd_up = 1'b0;
    if (link && !snd_link_before) begin
      snd_up = 1'b1;
      snd_initial = snd_full;
      snd_refill = 0;
      snd_block_credits = 0;
    end
    snd_link_before = link;

    next_snd_credit = 1'b0;
    if (snd_up) begin
      if (snd_extra > 0) begin
        next_snd_credit = 1'b1;
        snd_extra--;
      end else if (!snd_initial_hold && snd_initial > 0) begin
        next_snd_credit = 1'b1;
        snd_initial--;
      end else if (!snd_refill_hold && snd_refill > 0) begin
        next_snd_credit = 1'b1;
        snd_refill--;
      end
    end
    if (inject_at_rise && core_rst_n && core_rise_edges == 4) next_snd_credit = 1'b1;
  endfunction

  // CORE CLOCK PROCESS

  always @(posedge core_clk) begin
    cycle++;
    if (!core_rst_n) begin
      core_fall_edges++;
      core_rise_edges = 0;
      core_reset_seen = 1'b1;
    end else begin
      if (core_rise_edges == 0) core_release_cycle = cycle;
      // A pulse of four edges ends before the flush at the fifth, so it flushes here
      if (core_rise_edges == 0 && core_fall_edges > 0 && core_fall_edges < 5) flush_core();
      core_rise_edges++;
      core_fall_edges = 0;
    end
    if (!core_rst_n && core_fall_edges == 5) flush_core();

    track_ctrl();
    if (core_outputs_defined) begin
      check_reset_outputs();
      accept_dispatch();
      advance_heads();
      check_operands();
      advance_heads();
    end
    run_pipes();
    run_returns();
    run_sends();
    present_dispatch();
  end

  always @(negedge core_clk) begin
    disp_valid = next_disp_valid;
    opnd_credit = next_opnd_credit;
    res_valid = next_res_valid;
    for (int e = 0; e < EUS; e++) begin
      disp_data[e] = next_disp_data[e];
      res_data[e] = next_res_data[e];
      res_info[e] = next_res_info[e];
    end
    ret_valid = next_ret_valid;
    ret_eu = next_ret_eu;
    ret_thread = next_ret_thread;
    ret_reg = next_ret_reg;
    ret_data = next_ret_data;
    snd_credit = next_snd_credit;
  end

  // FABRIC

  int fab_fall_edges = 0;
  int fab_rise_edges = 100;
  int fab_last_high = 100;                                 // edges high before the latest fall
  bit fab_checking = 1'b0;
  logic [575:0] fab_history[2];
  longint fab_words = 0;
  longint fab_zero_words = 0;

  function automatic logic [575:0] fab_word();
    logic [575:0] word;
    for (int i = 0; i < 18; i++) word[32 * i +: 32] = $urandom;
    word[0] = 1'b1;
    return word;
  endfunction

  // Exact two-stage delay, all zeros inside a fab reset, and either of the two at its edges.
  always @(posedge fab_clk) begin
    logic [575:0] seen;
    if (!fab_rst_n) begin
      if (fab_fall_edges == 0) fab_last_high = fab_rise_edges;
      fab_fall_edges++;
      fab_rise_edges = 0;
    end else begin
      fab_rise_edges++;
      fab_fall_edges = 0;
    end
    seen = fab_out;
    if (fab_checking) begin
      bit zero_only;
      bit exact_only;
      zero_only = (!fab_rst_n && fab_fall_edges >= 5) || (fab_rst_n && fab_rise_edges <= 4);
      // A fall soon after a release meets a pipeline that still holds the zeros of that reset.
      exact_only = (!fab_rst_n && fab_fall_edges <= 3 && fab_last_high >= 6) || (fab_rst_n && fab_rise_edges >= 6);
      if (zero_only && seen !== '0) fail($sformatf("fab_out not zero in fab reset: %h", seen));
      if (exact_only && seen !== fab_history[1])
        fail($sformatf("fab_out %h, expected %h (edges with fab_rst_n low %0d, high %0d)", seen, fab_history[1],
                       fab_fall_edges, fab_rise_edges));
      if (!zero_only && !exact_only && seen !== '0 && seen !== fab_history[1])
        fail($sformatf("fab_out partial word %h around fab reset (word %h)", seen, fab_history[1]));
      if (seen === fab_history[1]) fab_words++;
      if (seen === '0) fab_zero_words++;
    end
    fab_history[1] = fab_history[0];
    fab_history[0] = fab_in;
    if (fab_rst_n && fab_rise_edges >= 6) fab_checking = 1'b1;
  end

  always @(negedge fab_clk) fab_in = fab_word();

  // REGISTER PORT MONITOR

  int csr_fall_edges = 0;
  int csr_rise_edges = 100;
  int csr_edges = 0;
  int csr_ack_rise_edge = -1;
  logic csr_ack_before = 1'b0;
  logic csr_req_before = 1'b0;
  logic [31:0] csr_rdata_before = '0;

  always @(posedge csr_clk) begin
    csr_edges++;
    if (csr_ack === 1'b1 && !csr_ack_before) csr_ack_rise_edge = csr_edges;
    if (!csr_rst_n) begin
      csr_fall_edges++;
      csr_rise_edges = 0;
    end else begin
      csr_rise_edges++;
      csr_fall_edges = 0;
    end
    if ((!csr_rst_n && csr_fall_edges >= 5) || (csr_rst_n && csr_rise_edges <= 3)) begin
      if (csr_ack !== 1'b0 || csr_rdata !== '0)
        fail($sformatf("csr_ack %b csr_rdata %h in csr reset", csr_ack, csr_rdata));
    end else if (csr_rst_n) begin
      if (csr_ack !== 1'b1 && csr_rdata !== '0) fail($sformatf("csr_rdata %h while csr_ack is low", csr_rdata));
      if (csr_ack === 1'b1 && !csr_ack_before && !csr_req_before) fail("csr_ack rose without a request");
      if (csr_ack === 1'b1 && csr_ack_before && csr_req_before && csr_rdata !== csr_rdata_before)
        fail("csr_rdata changed while csr_ack was high");
    end
    csr_ack_before = csr_ack === 1'b1;
    csr_req_before = csr_req;
    csr_rdata_before = csr_rdata;
  end

  // Flags shared with forked threads, which see module variables only
  bit thread_stop = 1'b0;
  bit thread_stopped = 1'b0;

  // REGISTER PORT MASTER

  // One process drives the port; tests queue their accesses to it.
  int csr_limit = 40;
  longint csr_ack_cycle = 0;
  bit csr_request_write[$];
  logic [7:0] csr_request_address[$];
  logic [31:0] csr_request_wdata[$];
  int csr_requested = 0;
  int csr_completed = 0;
  logic [31:0] csr_result = '0;
  bit csr_result_ok = 1'b0;

  function automatic void csr_timeout(bit write, logic [7:0] address, int waited);
    fail($sformatf("register port: no csr_ack for the %s of %h in %0d cycles", write ? "write" : "read", address,
                   waited));
  endfunction

  initial begin
    forever begin
      bit write;
      logic [7:0] address;
      int waited;
      @(negedge csr_clk);
      if (csr_request_write.size() == 0) continue;
      write = csr_request_write.pop_front();
      address = csr_request_address.pop_front();
      csr_write = write;
      csr_addr = address;
      csr_wdata = csr_request_wdata.pop_front();
      csr_result = '0;
      csr_result_ok = 1'b0;
      @(negedge csr_clk);
      csr_req = 1'b1;
      waited = 0;
      do begin
        @(posedge csr_clk);
        waited++;
      end while (csr_ack !== 1'b1 && waited < csr_limit);
      if (csr_ack === 1'b1) begin
        csr_result = csr_rdata;
        csr_ack_cycle = cycle;
        @(negedge csr_clk);
        csr_req = 1'b0;
        csr_write = 1'($urandom);
        csr_addr = 8'($urandom);
        csr_wdata = $urandom;
        waited = 0;
        do begin
          @(posedge csr_clk);
          waited++;
        end while (csr_ack !== 1'b0 && waited < 8);
        if (csr_ack !== 1'b0) fail($sformatf("register port: csr_ack held after csr_req fell (%h)", address));
        else csr_result_ok = 1'b1;
      end else begin
        csr_timeout(write, address, waited);
        @(negedge csr_clk);
        csr_req = 1'b0;
      end
      csr_completed++;
    end
  end

  function automatic int csr_post(input bit write, input logic [7:0] address, input logic [31:0] wdata);
    csr_request_write.push_back(write);
    csr_request_address.push_back(address);
    csr_request_wdata.push_back(wdata);
    return ++csr_requested;
  endfunction

  task automatic csr_access(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit ok);
    int ticket;
    ticket = csr_post(write, address, wdata);
    while (csr_completed < ticket) @(posedge csr_clk);
    rdata = csr_result;
    ok = csr_result_ok;
  endtask

  task automatic csr_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] rdata;
    bit ok;
    csr_access(1'b0, address, $urandom, rdata, ok);
    if (ok && rdata !== expected) fail($sformatf("%s: read %h at %h, expected %h", what, rdata, address, expected));
  endtask

  task automatic csr_write_register(input logic [7:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit ok;
    csr_access(1'b1, address, wdata, rdata, ok);
    if (ok && rdata !== '0) fail($sformatf("write to %h returned csr_rdata %h", address, rdata));
  endtask

  task automatic write_ctrl(input logic [31:0] value);
    ctrl_change_start(ctrl_value, value[1:0]);
    csr_write_register(CSR_CTRL, value);
    ctrl_value = value[1:0];
    ctrl_change_end();
    wait_core(16);
  endtask

  // Counter read against the bench's count. COLLAPSED is at least what the reference counted before the
  // request and at most what it counted well after the acknowledge. A broadcast event may come long before
  // its pass reaches the pins, so BROADCAST is bounded above by the passes seen that could have broadcast
  // plus every pass still in flight that could.
  function automatic bit may_broadcast(logic [127:0] insn);
    for (int s = 0; s < source_count(insn); s++)
      if (is_replicated(source_of(insn, s)) || tag_shape(source_of(insn, s), insn_lanes(insn))) return 1'b1;
    return 1'b0;
  endfunction

  function automatic longint broadcast_ceiling(int eu);
    longint total;
    total = broadcast_seen[eu];
    foreach (lanes[eu].flights[i])
      if (!is_send(lanes[eu].flights[i].insn) && may_broadcast(lanes[eu].flights[i].insn))
        total += insn_lanes(lanes[eu].flights[i].insn) / 8 - lanes[eu].flights[i].passes;
    return total;
  endfunction

  task automatic check_counter(input int eu, input bit broadcast);
    longint low;
    longint high;
    logic [31:0] rdata;
    bit ok;
    low = broadcast ? board[eu].broadcast_min : board[eu].collapsed_count;
    csr_access(1'b0, (broadcast ? CSR_BROADCAST : CSR_COLLAPSED) + 8'(4 * eu), $urandom, rdata, ok);
    high = broadcast_ceiling(eu);
    wait_core(40);
    if (!broadcast) high = board[eu].collapsed_count;
    else if (lanes[eu].flights.size() == 0 && lanes[eu].dispatch.size() == 0) high = board[eu].broadcast_max;
    if (ok && (rdata < low || rdata > high))
      fail($sformatf("%s_%0d read %0d, the bench counted %0d to %0d", broadcast ? "BROADCAST" : "COLLAPSED", eu,
                     rdata, low, high));
  endtask

  task automatic check_all_counters();
    for (int e = 0; e < EUS; e++) begin
      check_counter(e, 1'b0);
      check_counter(e, 1'b1);
    end
  endtask

  // WAITING

  task automatic wait_core(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic bit core_idle();
    if (return_queue.size() != 0) return 1'b0;
    for (int e = 0; e < EUS; e++) begin
      if (lanes[e].dispatch.size() != 0 || next_disp_valid[e]) return 1'b0;
      if (lanes[e].flights.size() != 0 || lanes[e].payloads.size() != 0) return 1'b0;
      if (lanes[e].results.size() != 0 || lanes[e].accepted.size() != 0 || pipe_driven[e] != null) return 1'b0;
      if (lanes[e].returns.size() != 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void report_busy(int limit, string what);
    string state;
    state = $sformatf("returns queued %0d", return_queue.size());
    for (int e = 0; e < EUS; e++)
      state = {state, $sformatf("; eu%0d queue %0d flights %0d payloads %0d results %0d/%0d returns %0d",
                                e, lanes[e].dispatch.size(), lanes[e].flights.size(), lanes[e].payloads.size(),
                                lanes[e].results.size(), lanes[e].accepted.size(), lanes[e].returns.size())};
    fail($sformatf("%s: not idle after %0d cycles (%s)", what, limit, state));
  endfunction

  task automatic wait_idle(input int limit, input string what);
    int waited;
    waited = 0;
    while (!core_idle() && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!core_idle()) report_busy(limit, what);
    wait_core(4);
  endtask

  // Credits are all home once the block is idle.
  task automatic check_credits_home(input string what);
    wait_core(30);
    for (int e = 0; e < EUS; e++) begin
      if (ret_credits[e] != 2) fail($sformatf("%s: data port holds %0d return credits for eu%0d", what, ret_credits[e], e));
      if (pipe_result_credits[e] != 8)
        fail($sformatf("%s: pipe %0d holds %0d result credits", what, e, pipe_result_credits[e]));
    end
  endtask

  // RESETS

  task automatic core_reset(input int edges);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (edges) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic fab_reset(input int edges);
    @(negedge fab_clk);
    fab_rst_n = 1'b0;
    repeat (edges) @(negedge fab_clk);
    fab_rst_n = 1'b1;
  endtask

  function automatic bit links_up();
    bit up;
    up = ret_up && snd_up;
    for (int e = 0; e < EUS; e++) up &= pipe_up[e];
    return up;
  endfunction

  task automatic wait_links();
    int waited;
    waited = 0;
    while (!links_up() && waited < 40) begin
      @(posedge core_clk);
      waited++;
    end
    if (!links_up()) fail("links did not rise after core reset");
  endtask

  task automatic power_on();
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    csr_rst_n = 1'b0;
    repeat (8) @(negedge csr_clk);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    csr_rst_n = 1'b1;
    wait_links();
    repeat (4) @(posedge csr_clk);
  endtask

  // REGISTER LOADING

  // Registers 8k to 8k+3 with k odd hold equal dwords, so their tags are set.
  function automatic bit uniform_slot(int number);
    return number % 8 < 4 && (number / 8) % 2 == 1;
  endfunction

  function automatic logic [255:0] slot_value(int number);
    return uniform_slot(number) ? uniform_register() : random_register();
  endfunction

  task automatic load_registers(input int first_thread, input int last_thread, input int first_pair,
                                input int last_pair, input bit low_banks);
    for (int t = first_thread; t <= last_thread; t++)
      for (int p = first_pair; p <= last_pair; p++)
        if (!low_banks || (2 * p) % 8 < 4)
          for (int e = 0; e < EUS; e++)
            queue_return(e, t, 2 * p, {slot_value(2 * p + 1), slot_value(2 * p)});
    wait_idle(2000 + 4 * return_queue.size(), "register load");
  endtask

  // WORKLOAD INSTRUCTIONS

  // Source in banks 0 to 3 of the class kind: 0 gathered, 1 replicated, 2 uniform by tag. A gathered source
  // may lie in a tagged register when its region misses the tag rule.
  function automatic logic [20:0] workload_source(int kind, int lanes);
    logic [20:0] region;
    for (int tries = 0; tries < 400; tries++) begin
      int number;
      number = 8 * $urandom_range(7) + $urandom_range(3);
      if (kind == 2) number = 8 * (2 * $urandom_range(3) + 1) + $urandom_range(3);
      region = make_source(number, $urandom_range(31), $urandom_range(7), $urandom_range(3), $urandom_range(3),
                           $urandom_range(3));
      if (kind == 0) begin
        if (is_replicated(region) || (uniform_slot(number) && tag_shape(region, lanes))) continue;
        return region;
      end
      if (kind == 1) begin
        region[R_VSTRIDE +: 3] = 3'd0;
        region[R_HSTRIDE +: 2] = 2'd0;
        return region;
      end
      if (!is_replicated(region) && tag_shape(region, lanes)) return region;
    end
    return make_source(8, 0, 0, 0, 0, 2);
  endfunction

  // A pass conflicts when it needs a bank above 3, or one bank for two registers.
  function automatic bit pass_conflicts(logic [127:0] insn, int pass, bit uniform[3]);
    int owner[8];
    for (int b = 0; b < 8; b++) owner[b] = -1;
    for (int s = 0; s < source_count(insn); s++) begin
      int base;
      int start;
      int numbers[$];
      logic [20:0] region;
      region = source_of(insn, s);
      source_window(region, pass, base, start);
      numbers.push_back(base);
      if (source_second(region, pass, uniform[s])) numbers.push_back((base + 1) % 128);
      foreach (numbers[i]) begin
        int bank;
        bank = numbers[i] % 8;
        if (bank >= 4) return 1'b1;
        if (owner[bank] >= 0 && owner[bank] != numbers[i]) return 1'b1;
        owner[bank] = numbers[i];
      end
    end
    return 1'b0;
  endfunction

  // Reads stay in banks 0 to 3 and whole-register writes in banks 4 to 7, so no pass waits for a bank.
  function automatic logic [127:0] workload_insn(output int cost, input int write_room = 4);
    logic [127:0] insn;
    for (int tries = 0; tries < 200; tries++) begin
      int size_code;
      int lanes;
      int count;
      logic [20:0] sources[3];
      bit uniform[3];
      bit collapsed;
      int gathered;
      int dest_number;
      bit bad;
      size_code = $urandom_range(9) < 5 ? 0 : $urandom_range(9) < 6 ? 1 : 2;
      lanes = lanes_of(size_code[1:0]);
      count = $urandom_range(9) == 0 ? 0 : 1 + $urandom_range(2);
      gathered = 0;
      collapsed = 1'b1;
      for (int s = 0; s < 3; s++) begin
        int kind;
        kind = $urandom_range(9) < 5 ? 0 : 1 + $urandom_range(1);
        sources[s] = workload_source(kind, lanes);
        uniform[s] = kind != 0;
        if (s < count && !uniform[s]) begin
          gathered++;
          collapsed = 1'b0;
        end
      end
      if (lanes / 8 > write_room + (collapsed ? 1 : lanes / 8)) continue;
      dest_number = lanes == 8 ? 8 * $urandom_range(15) + 4 + $urandom_range(3)
                  : lanes == 16 ? 8 * $urandom_range(15) + 4 + 2 * $urandom_range(1)
                  : 8 * $urandom_range(15) + 4;
      insn = make_alu($urandom_range(3), size_code, count, $urandom_range(63), sources[0], sources[1], sources[2],
                      make_dest(dest_number, 0, 1, 2));
      bad = 1'b0;
      for (int p = 0; p < (collapsed ? 1 : lanes / 8); p++) bad |= pass_conflicts(insn, p, uniform);
      if (bad) continue;
      cost = collapsed ? 1 : (lanes / 8) * (1 + (gathered > 2 ? gathered - 2 : 0));
      return insn;
    end
    cost = 1;
    return make_alu(0, 0, 1, 1, make_source(0, 0, 4, 3, 1, 2), 0, 0, make_dest(4, 0, 1, 2));
  endfunction

  // OTHER INSTRUCTIONS

  function automatic logic [127:0] random_insn(int threads);
    logic [20:0] sources[3];
    int thread;
    thread = $urandom_range(threads - 1);
    if ($urandom_range(9) == 0) return make_send(thread, $urandom_range(127), $urandom);
    for (int s = 0; s < 3; s++) begin
      sources[s] = make_source($urandom_range(127), $urandom_range(31), $urandom_range(7), $urandom_range(3),
                               $urandom_range(3), $urandom_range(3));
      if ($urandom_range(3) == 0) begin
        sources[s][R_VSTRIDE +: 3] = 3'd0;
        sources[s][R_HSTRIDE +: 2] = 2'd0;
      end
      if ($urandom_range(3) == 0) sources[s] = make_source($urandom_range(127), 0, 4, 3, 1, 2);
    end
    return make_alu(thread, $urandom_range(3), $urandom_range(3), $urandom, sources[0], sources[1], sources[2],
                    $urandom_range(1) ? make_dest($urandom_range(127), 0, 1, 2)
                                      : make_dest($urandom_range(127), $urandom_range(31), $urandom_range(3),
                                                  $urandom_range(3)));
  endfunction

  // SIMD16 copy of the pair number, number + 1 into the pair at dest.
  function automatic logic [127:0] copy_pair(int thread, int number, int dest);
    return make_alu(thread, 1, 1, 0, make_source(number, 0, 4, 3, 1, 2), '0, '0, make_dest(dest, 0, 1, 2));
  endfunction

  function automatic logic [127:0] plain_insn(int thread);
    return make_alu(thread, 0, 1, $urandom_range(63), make_source($urandom_range(31), 0, 4, 3, 1, 2), '0, '0,
                    make_dest(64 + $urandom_range(63), 0, 1, 2));
  endfunction

  function automatic longint total_payloads();
    longint total;
    total = 0;
    for (int e = 0; e < EUS; e++) total += payloads_seen[e];
    return total;
  endfunction

  // WORKLOAD

  task automatic test_workload();
    real block;
    longint worst;
    load_registers(0, 3, 0, 31, 1'b1);
    // Pass-writes never run ahead of issue cycles, so writeback keeps up.
    for (int e = 0; e < EUS; e++) begin
      int room;
      room = 0;
      for (int i = 0; i < 200; i++) begin
        int cost;
        logic [127:0] insn;
        insn = workload_insn(cost, room);
        // A first pass with a third gathered source would spend its extra cycle before the window opens.
        if (i == 0) begin
          insn = make_alu(0, 0, 1, 0, make_source(0, 0, 4, 3, 1, 2), '0, '0, make_dest(4, 0, 1, 2));
          cost = 1;
        end
        room += cost - insn_lanes(insn) / 8;
        if (trace) $display("eu%0d cost %0d %h", e, cost, insn);
        lanes[e].push_dispatch(insn);
        rule_cycles[e] += cost;
      end
    end
    measure = 1'b1;
    wait_idle(6000, "workload");
    measure = 1'b0;
    block = 100.0;
    worst = 0;
    for (int e = 0; e < EUS; e++) begin
      real figure;
      longint measured;
      measured = last_operand[e] - first_operand[e] + 1;
      figure = first_operand[e] < 0 ? 0.0 : 100.0 * real'(rule_cycles[e]) / real'(measured);
      $display("eu%0d: %0d rule cycles, %0d measured cycles, %0d collapsed", e, rule_cycles[e], measured,
               board[e].collapsed_count);
      $display("FIGURE throughput_pct_eu%0d %0.2f", e, figure);
      if (figure < block) block = figure;
      if (measured > worst) worst = measured;
    end
    $display("FIGURE throughput_pct %0.2f", block);
    $display("FIGURE cycles %0d", worst);
    check_credits_home("workload");
    check_all_counters();
  endtask

  // FABRIC

  task automatic test_fabric();
    longint words_before;
    longint zeros_before;
    thread_stop = 1'b0;
    thread_stopped = 1'b0;
    load_registers(0, 0, 0, 63, 1'b0);
    for (int e = 0; e < EUS; e++)
      for (int i = 0; i < 40; i++) lanes[e].push_dispatch(random_insn(1));
    fork
      begin
        while (!thread_stop) csr_expect(CSR_ID, 32'h4752_0020, "ID during fab resets");
        thread_stopped = 1'b1;
      end
    join_none
    wait_core(60);
    words_before = fab_words;
    zeros_before = fab_zero_words;
    fab_reset(4);
    repeat (40) @(posedge fab_clk);
    fab_reset(11);
    repeat (3) @(posedge fab_clk);
    #0.3;
    fab_reset(6);
    repeat (40) @(posedge fab_clk);
    if (fab_zero_words - zeros_before < 3 * 3) fail($sformatf("only %0d zero fab words in three fab resets",
                                                              fab_zero_words - zeros_before));
    if (fab_words - words_before < 60) fail($sformatf("only %0d fab words passed", fab_words - words_before));
    wait_idle(3000, "core traffic during fab resets");
    thread_stop = 1'b1;
    while (!thread_stopped) @(posedge core_clk);
    $display("fabric: %0d words checked, %0d zero words in fab resets", fab_words, fab_zero_words);
  endtask

  // REGISTER PORT

  task automatic test_csr();
    logic [7:0] unmapped[$] = '{8'h08, 8'h0c, 8'h28, 8'h2c, 8'h48, 8'h4c, 8'h50, 8'h7c, 8'h80, 8'hfc};
    int ticket;

    // Reset values, counters, unmapped space and address bits 1:0
    csr_expect(CSR_CTRL, 32'h3, "CTRL reset value");
    csr_expect(CSR_ID, 32'h4752_0020, "ID");
    check_all_counters();
    foreach (unmapped[i]) csr_expect(unmapped[i], '0, "unmapped address");
    foreach (unmapped[i]) csr_write_register(unmapped[i], 32'hffff_ffff);
    csr_expect(CSR_CTRL, 32'h3, "CTRL after writes to unmapped addresses");
    csr_expect(CSR_ID, 32'h4752_0020, "ID after writes to unmapped addresses");
    csr_expect(8'h03, 32'h3, "CTRL through address bits 1:0");
    csr_expect(8'h06, 32'h4752_0020, "ID through address bits 1:0");
    csr_expect(8'h11, '0, "COLLAPSED_0 through address bits 1:0");
    csr_write_register(CSR_ID, 32'h0);
    csr_expect(CSR_ID, 32'h4752_0020, "ID after a write");
    write_ctrl(32'hffff_fffc);
    csr_expect(CSR_CTRL, 32'h0, "CTRL written 0");
    write_ctrl(32'hffff_ffff);
    csr_expect(CSR_CTRL, 32'h3, "CTRL bits 31:2");

    // Each CTRL value against replicated and tag-uniform sources
    load_registers(0, 3, 0, 31, 1'b1);
    for (int value = 0; value < 4; value++) begin
      write_ctrl(value);
      csr_write_register(8'h02, value);
      csr_expect(CSR_CTRL, value, "CTRL through address 2");
      for (int e = 0; e < EUS; e++)
        for (int i = 0; i < 12 + 4 * e; i++) begin
          int cost;
          lanes[e].push_dispatch(workload_insn(cost));
        end
      wait_idle(3000, $sformatf("traffic with CTRL %0d", value));
    end
    write_ctrl(3);

    // The tag rule at its edges, from every source slot: regions that miss exactly one condition of the closed
    // form, and regions that meet all of them, next to replicated sources
    for (int e = 0; e < EUS; e++)
      for (int slot = 0; slot < 3; slot++)
        for (int k = 0; k < 8; k++) begin
          logic [20:0] sources[3];
          int number;
          int size_code;
          number = 8 * (2 * $urandom_range(3) + 1) + $urandom_range(3);
          size_code = 0;
          for (int s = 0; s < 3; s++) sources[s] = make_source(8 * $urandom_range(7) + s, 4 * s, 0, 0, 0, 2);
          case (k)
            0: sources[slot] = make_source(number, 3, 4, 3, 0, 1);
            1: sources[slot] = make_source(number, 1 + $urandom_range(2), 4, 3, 0, 2);
            2: sources[slot] = make_source(number - number % 8 + $urandom_range(2), 28, 0, 1, 1, 2);
            3: sources[slot] = make_source(number, 0, 1, 0, 0, 1);
            4: sources[slot] = make_source(number, 0, 4, 3, 1, 0);
            5: sources[slot] = make_source(number, 0, 4, 3, 1, 2);
            6: begin
              sources[slot] = make_source(number, 1, 3, 3, 0, 0);
              size_code = 1;
            end
            default: sources[slot] = make_source(number, 2, 4, 3, 0, 1);
          endcase
          lanes[e].push_dispatch(make_alu($urandom_range(3), size_code, 3, $urandom_range(63), sources[0], sources[1],
                                          sources[2], make_dest(8 * $urandom_range(15) + 4, 0, 1, 2)));
        end
    wait_idle(3000, "regions at the edges of the tag rule");

    // Counters while traffic runs, then exactly once it stops
    for (int e = 0; e < EUS; e++)
      for (int i = 0; i < 40 + 30 * e; i++) begin
        int cost;
        lanes[e].push_dispatch(workload_insn(cost));
      end
    check_all_counters();
    wait_idle(4000, "counter traffic");
    check_all_counters();

    // CSR reset alone in the middle of a counter read, with core traffic running
    write_ctrl(0);
    for (int e = 0; e < EUS; e++)
      for (int i = 0; i < 30; i++) begin
        int cost;
        lanes[e].push_dispatch(workload_insn(cost));
      end
    @(negedge csr_clk);
    csr_write = 1'b0;
    csr_addr = CSR_COLLAPSED + 8'd8;
    @(negedge csr_clk);
    csr_req = 1'b1;
    repeat (3) @(negedge csr_clk);
    ctrl_change_start(ctrl_value, 2'b11);
    csr_rst_n = 1'b0;
    repeat (4) @(negedge csr_clk);
    csr_req = 1'b0;
    repeat (2) @(negedge csr_clk);
    csr_rst_n = 1'b1;
    ctrl_value = 2'b11;
    ctrl_change_end();
    csr_expect(CSR_CTRL, 32'h3, "CTRL in the first access after a csr reset");
    check_counter(2, 1'b0);
    wait_idle(4000, "traffic across a csr reset");
    check_all_counters();

    // Core reset: CTRL and ID complete in it, a counter read waits for its end, and CTRL keeps its value
    write_ctrl(1);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    wait_core(8);
    csr_expect(CSR_CTRL, 32'h1, "CTRL during core reset");
    csr_expect(CSR_ID, 32'h4752_0020, "ID during core reset");
    csr_limit = 120;
    ticket = csr_post(1'b0, CSR_COLLAPSED + 8'd20, $urandom);
    wait_core(60);
    if (csr_completed >= ticket) fail("counter read completed while the core domain was in reset");
    @(negedge core_clk);
    core_rst_n = 1'b1;
    while (csr_completed < ticket) @(posedge core_clk);
    csr_limit = 40;
    if (csr_result_ok && csr_ack_cycle <= core_release_cycle + 2)
      fail("counter read acknowledged before the core domain left reset");
    if (csr_result_ok && csr_result !== '0)
      fail($sformatf("COLLAPSED_5 read %h across a core reset, expected 0", csr_result));
    wait_links();
    csr_expect(CSR_CTRL, 32'h1, "CTRL after core reset");
    load_registers(0, 3, 0, 31, 1'b1);
    for (int e = 0; e < EUS; e++)
      for (int i = 0; i < 20; i++) begin
        int cost;
        lanes[e].push_dispatch(workload_insn(cost));
      end
    wait_idle(3000, "traffic after core reset");
    check_all_counters();
    ctrl_between_passes();
    counter_read_across_reset();
  endtask

  // CTRL changes between the passes of a SIMD32 instruction whose sources can all broadcast, or that has none,
  // with one operand credit a pass. Only the first pass decides the collapse, so the later passes stay ordinary.
  task automatic ctrl_between_passes();
    for (int round = 0; round < 6; round++) begin
      logic [1:0] ctrl_first;
      logic [1:0] ctrl_later;
      int kind;  // 0 replicated sources, 1 sources uniform by tag, 2 no sources
      kind = round % 3;
      ctrl_first = round < 3 || kind == 2 ? 2'b00 : kind == 1 ? 2'b01 : 2'b10;
      ctrl_later = ctrl_first | (kind == 1 || round == 5 ? 2'b10 : 2'b01);
      write_ctrl(ctrl_first);
      for (int e = 0; e < EUS; e++) pipe_refill_hold[e] = 1'b1;
      wait_core(4);
      for (int e = 0; e < EUS; e++)
        for (int i = 0; i < opnd_block_credits[e]; i++) lanes[e].push_dispatch(plain_insn(0));
      wait_core(60);
      for (int e = 0; e < EUS; e++) begin
        logic [20:0] sources[3];
        for (int s = 0; s < 3; s++)
          if (kind == 1) sources[s] = make_source(8 * (2 * s + 1) + (e + s) % 4, 4 * s, 1, 3, 0, 2);
          else sources[s] = make_source(8 * s + (e + s) % 4, 4 * s + 1, 0, $urandom_range(3), 0, $urandom_range(2));
        lanes[e].push_dispatch(make_alu(e % 4, 2, kind == 2 ? 0 : 3, $urandom_range(63), sources[0], sources[1],
                                        sources[2], make_dest(96 + 4 * e, 0, 1, 2)));
      end
      wait_core(20);
      for (int e = 0; e < EUS; e++) pipe_extra[e] = 1;
      wait_core(16);
      write_ctrl(ctrl_later);
      for (int p = 1; p < 4; p++) begin
        wait_core(8);
        for (int e = 0; e < EUS; e++) pipe_extra[e] = 1;
      end
      wait_core(20);
      for (int e = 0; e < EUS; e++) pipe_refill_hold[e] = 1'b0;
      wait_idle(3000, "CTRL changed between passes");
    end
    write_ctrl(3);
  endtask

  // A COLLAPSED_0 read with a four-edge core reset at each of fourteen moments after the request. The snapshot
  // has no reset, so the read returns the count from before the reset or the count since it (zero here).
  task automatic counter_read_across_reset();
    for (int delay = 0; delay < 14; delay++) begin
      int count;
      int request_edge;
      int release_edge;
      int waited;
      logic [31:0] first_read;
      // Counts run from the last core reset, so the first round starts from the earlier tests' count
      count = board[0].collapsed_count + 17 + delay;
      for (int i = 0; i < 17 + delay; i++)
        lanes[0].push_dispatch(make_alu(i % 4, 0, 0, 8'h07, '0, '0, '0, make_dest(64 + i % 32, 0, 1, 2)));
      wait_idle(2000, "collapsed instructions on EU0");
      if (board[0].collapsed_count != count)
        fail($sformatf("bench counted %0d collapsed instructions on EU0, expected %0d", board[0].collapsed_count,
                       count));
      csr_expect(CSR_COLLAPSED, count, "COLLAPSED_0 before a read across a core reset");

      @(negedge csr_clk);
      csr_write = 1'b0;
      csr_addr = CSR_COLLAPSED;
      @(negedge csr_clk);
      csr_ack_rise_edge = -1;
      csr_req = 1'b1;
      request_edge = csr_edges;
      repeat (delay) @(negedge core_clk);
      @(negedge core_clk);
      core_rst_n = 1'b0;
      repeat (4) @(negedge core_clk);
      core_rst_n = 1'b1;
      release_edge = csr_edges;
      // The monitor takes the acknowledge at a rising edge, and the master lowers its request at the next fall
      waited = 0;
      while (csr_ack_rise_edge < 0 && waited < 40) begin
        @(negedge csr_clk);
        waited++;
      end
      first_read = csr_rdata;
      if (csr_ack_rise_edge < 0 || csr_ack !== 1'b1) begin
        fail($sformatf("no csr_ack for a COLLAPSED_0 read with a core reset %0d cycles after the request", delay));
      end else begin
        int late;
        late = csr_ack_rise_edge - (request_edge > release_edge ? request_edge : release_edge);
        $display("COLLAPSED_0 read, core reset %0d cycles after the request: %0d, csr_ack after %0d and %0d cycles",
                 delay, first_read, csr_ack_rise_edge - request_edge, csr_ack_rise_edge - release_edge);
        if (late > 8)
          fail($sformatf("COLLAPSED_0 read acknowledged %0d csr_clk cycles after its request or the core reset", late));
        if (first_read !== count && first_read !== '0)
          fail($sformatf("COLLAPSED_0 read %0d across a core reset, expected %0d from before it or 0 since", first_read,
                         count));
      end
      csr_req = 1'b0;
      waited = 0;
      while (csr_ack !== 1'b0 && waited < 8) begin
        @(posedge csr_clk);
        waited++;
      end
      if (csr_ack !== 1'b0) fail("csr_ack held after csr_req fell, after a read across a core reset");
      csr_addr = 8'($urandom);
      wait_links();
      csr_expect(CSR_COLLAPSED, 0, "COLLAPSED_0 right after a read across a core reset");
    end
  endtask

  // CORE RESET

  task automatic test_reset();
    int first_accept[EUS];
    longint accepted_before[EUS];
    longint payloads_before;
    longint passes_before[EUS];

    load_registers(0, 1, 0, 63, 1'b0);
    write_ctrl(1);
    thread_stop = 1'b0;
    thread_stopped = 1'b0;
    fork
      begin
        while (!thread_stop) begin
          csr_expect(CSR_CTRL, 32'h1, "CTRL around core reset");
          csr_expect(CSR_ID, 32'h4752_0020, "ID around core reset");
        end
        thread_stopped = 1'b1;
      end
    join_none

    // Traffic on every interface, then the core reset in the middle of it
    for (int e = 0; e < EUS; e++)
      for (int i = 0; i < 60; i++) lanes[e].push_dispatch(i % 6 == 0 ? make_send($urandom_range(1),
                                                                   $urandom_range(31), $urandom) : random_insn(2));
    for (int i = 0; i < 40; i++) queue_return($urandom_range(5), $urandom_range(1), $urandom_range(31), {16{$urandom}});
    wait_core(90 + $urandom_range(20));
    inject_at_rise = 1'b1;
    for (int e = 0; e < EUS; e++) pipe_refill_hold[e] = 1'b1;
    snd_refill_hold = 1'b1;
    core_reset(6 + $urandom_range(4));
    for (int e = 0; e < EUS; e++) begin
      accepted_before[e] = accepted_count[e];
      passes_before[e] = passes_seen[e];
      first_accept[e] = -1;
    end
    payloads_before = total_payloads();
    for (int i = 0; i < 8; i++) queue_return($urandom_range(5), $urandom_range(1), 2 * $urandom_range(15), {16{$urandom}});

    // A held dispatch is taken soon after the reset; extra credits from the link-0 cycle must not count
    for (int k = 0; k < 60; k++) begin
      @(posedge core_clk);
      for (int e = 0; e < EUS; e++)
        if (first_accept[e] < 0 && accepted_count[e] != accepted_before[e]) first_accept[e] = k;
    end
    inject_at_rise = 1'b0;
    $display("core reset in traffic: links up at edge %0d after release", link_rise_edge);
    for (int e = 0; e < EUS; e++) begin
      $display("eu%0d: held dispatch taken %0d cycles after release, %0d passes on %0d operand credits", e,
               first_accept[e], passes_seen[e] - passes_before[e], pipe_full[e]);
      if (first_accept[e] < 0 || first_accept[e] > 16)
        fail($sformatf("eu%0d took its held dispatch %0d cycles after core reset", e, first_accept[e]));
      if (passes_seen[e] - passes_before[e] > pipe_full[e])
        fail($sformatf("eu%0d issued %0d passes on %0d operand credits", e, passes_seen[e] - passes_before[e],
                       pipe_full[e]));
    end
    $display("%0d payloads on %0d send credits after the reset", total_payloads() - payloads_before, snd_full);
    if (total_payloads() - payloads_before > snd_full)
      fail($sformatf("%0d payloads on %0d send credits", total_payloads() - payloads_before, snd_full));
    for (int e = 0; e < EUS; e++) pipe_refill_hold[e] = 1'b0;
    snd_refill_hold = 1'b0;
    wait_idle(4000, "traffic after core reset");
    check_credits_home("after core reset");

    // Registers are undefined now: load them again and run checked traffic
    load_registers(0, 1, 0, 15, 1'b0);
    for (int e = 0; e < EUS; e++)
      for (int i = 0; i < 30; i++) lanes[e].push_dispatch(i % 5 == 0 ? make_send($urandom_range(1),
                                                                   $urandom_range(31), $urandom) : random_insn(2));
    wait_idle(4000, "traffic after reload");
    check_all_counters();

    // A second core reset with the block idle, and a dispatch presented on each EU while it lasts
    @(negedge core_clk);
    core_rst_n = 1'b0;
    wait_core(6);
    for (int e = 0; e < EUS; e++) begin
      lanes[e].push_dispatch(plain_insn(0));
      accepted_before[e] = accepted_count[e];
      first_accept[e] = -1;
    end
    wait_core(4);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    for (int k = 0; k < 30; k++) begin
      @(posedge core_clk);
      for (int e = 0; e < EUS; e++)
        if (first_accept[e] < 0 && accepted_count[e] != accepted_before[e]) first_accept[e] = k;
    end
    for (int e = 0; e < EUS; e++)
      if (first_accept[e] < 0 || first_accept[e] > 16)
        fail($sformatf("eu%0d took the dispatch held in core reset %0d cycles after it", e, first_accept[e]));
    load_registers(0, 0, 0, 15, 1'b0);
    for (int e = 0; e < EUS; e++) lanes[e].push_dispatch(plain_insn(0));
    wait_idle(2000, "traffic after the second core reset");
    check_credits_home("after the second core reset");
    thread_stop = 1'b1;
    while (!thread_stopped) @(posedge core_clk);
  endtask

  // CREDITS

  task automatic test_credits();
    longint passes_before[EUS];
    longint accepted_before[EUS];
    int credits_before[EUS];
    longint payloads_before;
    int send_credits;

    // Return credits at zero, then home at full
    load_registers(0, 0, 0, 63, 1'b0);
    for (int e = 0; e < EUS; e++)
      for (int i = 0; i < 5; i++) queue_return(e, 1, 2 * i, {16{$urandom}});
    wait_idle(2000, "returns at zero credits");
    for (int e = 0; e < EUS; e++)
      if (!ret_zero_seen[e]) fail($sformatf("return credits of eu%0d never reached zero", e));
    check_credits_home("returns");
    for (int e = 0; e < EUS; e++)
      for (int i = 0; i < 5; i++) lanes[e].push_dispatch(make_send(1, 2 * i, $urandom));
    wait_idle(2000, "sends of returned data");

    // Operand credits at zero: the skid buffer, queue, decode and issue fill, then ready falls
    for (int e = 0; e < EUS; e++) begin
      pipe_refill_hold[e] = 1'b1;
      passes_before[e] = passes_seen[e];
      accepted_before[e] = accepted_count[e];
      credits_before[e] = opnd_block_credits[e];
      for (int i = 0; i < 40; i++) lanes[e].push_dispatch(plain_insn(0));
    end
    wait_core(150);
    for (int e = 0; e < EUS; e++) begin
      longint passes;
      longint held;
      passes = passes_seen[e] - passes_before[e];
      held = accepted_count[e] - accepted_before[e] - passes;
      if (passes != credits_before[e])
        fail($sformatf("eu%0d issued %0d passes on %0d operand credits", e, passes, credits_before[e]));
      if (held < 10 || held > 12)
        fail($sformatf("eu%0d holds %0d instructions with no operand credit, expected 10 to 12", e, held));
      if (disp_ready[e] !== 1'b0) fail($sformatf("eu%0d disp_ready high with every buffer full", e));
      if (opnd_block_credits[e] != 0) fail($sformatf("eu%0d stopped with %0d operand credits", e, opnd_block_credits[e]));
      pipe_refill_hold[e] = 1'b0;
    end
    wait_idle(3000, "operand credits at zero");

    // Back-pressure that comes and goes every few cycles
    dispatch_gaps = 1'b1;
    for (int e = 0; e < EUS; e++)
      for (int i = 0; i < 50; i++) lanes[e].push_dispatch(i % 2 == 0 ? plain_insn(0) : random_insn(1));
    for (int k = 0; k < 300; k++) begin
      @(negedge core_clk);
      for (int e = 0; e < EUS; e++) if ($urandom_range(2) == 0) pipe_refill_hold[e] = $urandom_range(1);
    end
    for (int e = 0; e < EUS; e++) pipe_refill_hold[e] = 1'b0;
    dispatch_gaps = 1'b0;
    wait_idle(3000, "changing back-pressure");

    // An instruction that overwrites its own later sources, with its passes one credit apart
    for (int e = 0; e < EUS; e++) begin
      pipe_refill_hold[e] = 1'b1;
      for (int i = 0; i < opnd_block_credits[e]; i++) lanes[e].push_dispatch(plain_insn(0));
    end
    wait_core(80);
    for (int e = 0; e < EUS; e++) begin
      lanes[e].push_dispatch(make_alu(0, 2, 3, $urandom_range(63), make_source(20, 0, 4, 3, 1, 2),
                                      make_source(40, 0, 4, 3, 1, 2), make_source(48, 0, 4, 3, 1, 2),
                                      make_dest(21, 0, 1, 2)));
      lanes[e].push_dispatch(make_send(0, 21, $urandom));
      lanes[e].push_dispatch(make_send(0, 23, $urandom));
    end
    for (int k = 0; k < 4; k++) begin
      wait_core(12);
      for (int e = 0; e < EUS; e++) pipe_extra[e] = 1;
    end
    wait_core(30);
    for (int e = 0; e < EUS; e++) pipe_refill_hold[e] = 1'b0;
    wait_idle(3000, "instructions that overwrite their sources");
    own_source_at_last_pass();

    // Operand credits at full: pulses beyond fifteen are dropped
    for (int e = 0; e < EUS; e++) pipe_extra[e] = 5;
    wait_core(20);
    for (int e = 0; e < EUS; e++) begin
      pipe_refill_hold[e] = 1'b1;
      passes_before[e] = passes_seen[e];
      for (int i = 0; i < 30; i++) lanes[e].push_dispatch(plain_insn(0));
    end
    wait_core(150);
    for (int e = 0; e < EUS; e++) begin
      if (passes_seen[e] - passes_before[e] != 15)
        fail($sformatf("eu%0d issued %0d passes from a full operand credit counter, expected 15", e,
                       passes_seen[e] - passes_before[e]));
      pipe_refill_hold[e] = 1'b0;
    end
    wait_idle(3000, "operand credits at full");

    // Send credits at zero, then at full
    snd_refill_hold = 1'b1;
    payloads_before = total_payloads();
    send_credits = snd_block_credits;
    for (int e = 0; e < EUS; e++)
      for (int i = 0; i < 3; i++) lanes[e].push_dispatch(make_send(0, $urandom_range(30), $urandom));
    wait_core(200);
    if (total_payloads() - payloads_before != send_credits)
      fail($sformatf("%0d payloads on %0d send credits", total_payloads() - payloads_before, send_credits));
    snd_refill_hold = 1'b0;
    wait_idle(3000, "send credits at zero");
    snd_extra = 14;
    wait_core(30);
    snd_refill_hold = 1'b1;
    payloads_before = total_payloads();
    for (int e = 0; e < EUS; e++)
      for (int i = 0; i < 4; i++) lanes[e].push_dispatch(make_send(0, $urandom_range(30), $urandom));
    wait_core(250);
    if (total_payloads() - payloads_before != 15)
      fail($sformatf("%0d payloads from a full send credit counter, expected 15", total_payloads() - payloads_before));
    snd_refill_hold = 1'b0;
    wait_idle(3000, "send credits at full");

    // Result credits at zero: results held back, then partial writes that drain slower than they arrive
    pipe_latency = 0;
    for (int e = 0; e < EUS; e++) begin
      pipe_result_hold[e] = 1'b1;
      passes_before[e] = passes_seen[e];
      for (int i = 0; i < 12; i++)
        lanes[e].push_dispatch(make_alu(0, 0, 1, $urandom_range(63), make_source($urandom_range(31), 0, 4, 3, 1, 2),
                                        '0, '0, make_dest(64 + 8 * (i % 8) + 1, 1 + $urandom_range(3), 1, 1)));
      for (int i = 0; i < 12; i++)
        lanes[e].push_dispatch(make_alu(0, 2, 2, $urandom_range(63),
                                        make_source($urandom_range(31), 4 * $urandom_range(7), 0, 0, 0, 2),
                                        make_source($urandom_range(31), 0, 0, 0, 0, 1), '0,
                                        make_dest(64 + 8 * $urandom_range(7), 2, 1, 1)));
    end
    wait_core(80);
    for (int e = 0; e < EUS; e++) begin
      $display("eu%0d: %0d passes issued with every result held", e, passes_seen[e] - passes_before[e]);
      pipe_result_hold[e] = 1'b0;
    end
    wait_idle(3000, "result credits at zero");
    for (int e = 0; e < EUS; e++)
      if (!res_zero_seen[e]) fail($sformatf("result credits of eu%0d never reached zero", e));
    for (int e = 0; e < EUS; e++)
      for (int i = 0; i < 8; i++) lanes[e].push_dispatch(make_send(0, 64 + 8 * i, $urandom));
    wait_idle(2000, "sends of collapsed results");
    reads_beside_held_writes();
    pipe_latency = 2;
    check_credits_home("credits");
  endtask

  // Reads of a register while a write to the next register waits in the pipes. The source's last byte is byte 31
  // of its first register, so the pass takes one register and must not wait for the write.
  task automatic reads_beside_held_writes();
    int numbers[4] = '{4, 10, 20, 26};
    longint passes_before[EUS];
    for (int e = 0; e < EUS; e++) begin
      pipe_result_hold[e] = 1'b1;
      passes_before[e] = passes_seen[e];
      foreach (numbers[k]) begin
        lanes[e].push_dispatch(make_alu(0, 0, 1, $urandom_range(63), make_source(40 + k, 0, 4, 3, 1, 2), '0, '0,
                                        make_dest(numbers[k] + 1, 0, 1, 2)));
        lanes[e].push_dispatch(make_alu(0, 0, 1, $urandom_range(63), make_source(numbers[k], 19, 0, 2, 3, 0), '0,
                                        '0, make_dest(52 + 8 * k, 0, 1, 2)));
      end
    end
    wait_passes(passes_before, 8, "reads beside writes held in the pipes");
    for (int e = 0; e < EUS; e++) pipe_result_hold[e] = 1'b0;
    wait_idle(2000, "reads beside writes held in the pipes");
  endtask

  // SIMD32 instructions whose last pass reads the register that their first pass writes, behind zero to two
  // single-pass instructions. The credits stop after one to three passes, so results of the first passes reach
  // the EU before the last pass issues, and they must wait for it.
  task automatic own_source_at_last_pass();
    for (int round = 0; round < 9; round++) begin
      int early;
      early = 1 + round % 3;
      for (int e = 0; e < EUS; e++) begin
        pipe_refill_hold[e] = 1'b1;
        for (int i = 0; i < opnd_block_credits[e]; i++) lanes[e].push_dispatch(plain_insn(0));
      end
      wait_core(60);
      for (int e = 0; e < EUS; e++) begin
        for (int i = 0; i < round / 3; i++) lanes[e].push_dispatch(plain_insn(1));
        lanes[e].push_dispatch(make_alu(0, 2, 2, $urandom_range(63), make_source(8 * round % 32, 0, 4, 3, 1, 2),
                                        make_source(36 + e, 0, 4, 3, 1, 2), '0,
                                        make_dest(8 * round % 32 + 3, 0, 1, 2)));
        pipe_extra[e] = round / 3 + early;
      end
      wait_core(40);
      for (int e = 0; e < EUS; e++) pipe_extra[e] = 4 - early;
      wait_core(20);
      for (int e = 0; e < EUS; e++) begin
        pipe_refill[e] -= round / 3 + 4;
        pipe_refill_hold[e] = 1'b0;
      end
      wait_idle(3000, "last passes that read the first pass's destination");
    end
  endtask

  // SEND PAYLOADS

  function automatic void check_rotation(int first, int last, int counts_in[EUS], int previous, string what);
    int counts[EUS];
    int expected;
    counts = counts_in;
    for (int k = first; k <= last; k++) begin
      if (previous < 0) begin
        expected = snd_order[k];
      end else begin
        expected = -1;
        for (int step = 1; step <= EUS; step++)
          if (expected < 0 && counts[(previous + step) % EUS] > 0) expected = (previous + step) % EUS;
      end
      if (k >= snd_order.size()) begin
        fail($sformatf("%s: only %0d payloads", what, snd_order.size() - first));
        return;
      end
      if (snd_order[k] != expected)
        fail($sformatf("%s: payload %0d from eu%0d, round-robin gives eu%0d", what, k - first, snd_order[k], expected));
      if (snd_order[k] < EUS) counts[snd_order[k]]--;
      previous = snd_order[k];
    end
  endfunction

  task automatic test_send();
    int counts[EUS];
    int first;
    load_registers(0, 1, 0, 63, 1'b0);

    // Requests from all six EUs wait for credits, then take them in rotation
    snd_refill_hold = 1'b1;
    snd_order.delete();
    for (int e = 0; e < EUS; e++) begin
      lanes[e].push_dispatch(make_send(e % 2, 127, $urandom));
      lanes[e].push_dispatch(make_send(1 - e % 2, 2 * e + 1, $urandom));
      counts[e] = 2;
    end
    wait_core(100);
    if (snd_order.size() != 0) fail("payload sent before any send credit");
    snd_initial_hold = 1'b0;
    wait_core(60);
    check_rotation(0, 11, counts, -1, "all six EUs");

    // A subset continues from the EU after the last one granted
    first = snd_order.size();
    for (int e = 0; e < EUS; e++) counts[e] = 0;
    foreach (counts[e])
      if (e == 1 || e == 3 || e == 4) begin
        lanes[e].push_dispatch(make_send(0, 40 + e, $urandom));
        lanes[e].push_dispatch(make_send(1, 60 + e, $urandom));
        counts[e] = 2;
      end
    wait_core(100);
    snd_refill_hold = 1'b0;
    wait_core(60);
    check_rotation(first, first + 5, counts, snd_order[first - 1], "EUs 1, 3 and 4");
    wait_idle(2000, "held sends");

    // Sends behind writes to their pairs, from every EU at once
    for (int round = 0; round < 4; round++) begin
      for (int e = 0; e < EUS; e++) begin
        int source;
        int dest;
        source = 2 * $urandom_range(31);
        dest = 70 + 2 * $urandom_range(20);
        lanes[e].push_dispatch(copy_pair(round % 2, source, dest));
        lanes[e].push_dispatch(make_send(round % 2, dest, $urandom));
        lanes[e].push_dispatch(make_send(round % 2, dest + 1, $urandom));
        lanes[e].push_dispatch(random_insn(2));
        lanes[e].push_dispatch(make_send($urandom_range(1), $urandom_range(127), $urandom));
      end
      wait_core(20);
    end
    wait_idle(3000, "sends behind writes");
    $display("send: %0d payloads", snd_order.size());
  endtask

  // MESSAGE RETURNS

  task automatic test_return();
    int numbers[$] = '{0, 1, 63, 64, 126, 127, 37};

    // Every EU and thread, register pairs at both ends of the file
    for (int t = 0; t < 4; t++)
      foreach (numbers[i])
        for (int e = 0; e < EUS; e++) queue_return(e, t, numbers[i], {16{$urandom}});
    wait_idle(3000, "returns");
    for (int t = 0; t < 4; t++)
      for (int e = 0; e < EUS; e++) begin
        foreach (numbers[i]) lanes[e].push_dispatch(make_send(t, numbers[i], $urandom));
        lanes[e].push_dispatch(make_send(t, 62, $urandom));
        lanes[e].push_dispatch(copy_pair(t, 126, 100));
        lanes[e].push_dispatch(copy_pair(t, 0, 102));
        lanes[e].push_dispatch(make_alu(t, 2, 1, 0, make_source(126, 0, 4, 3, 1, 2), '0, '0,
                                             make_dest(104, 0, 1, 2)));
        lanes[e].push_dispatch(make_send(t, 100, $urandom));
        lanes[e].push_dispatch(make_send(t, 104, $urandom));
        lanes[e].push_dispatch(make_send(t, 106, $urandom));
      end
    wait_idle(4000, "reads of returned pairs");

    // Elements that cross into the next register, from every source slot. A send of another register in the
    // same bank goes just before, so a bank that is wrongly left unread shows stale data.
    for (int t = 0; t < 4; t++)
      foreach (numbers[i])
        for (int e = 0; e < EUS; e++) queue_return(e, t, (numbers[i] + 9) % 128, {16{$urandom}});
    wait_idle(3000, "returns next to the boundary registers");
    for (int e = 0; e < EUS; e++)
      for (int slot = 0; slot < 3; slot++)
        foreach (numbers[i]) begin
          logic [20:0] sources[3];
          int size_code;
          int thread;
          size_code = 1 + $urandom_range(1);
          thread = $urandom_range(3);
          for (int s = 0; s < 3; s++) sources[s] = make_source(0, 4 * s, 0, 0, 0, 2);
          sources[slot] = make_source(numbers[i], size_code == 1 ? 31 : 29 + $urandom_range(2), 0, $urandom_range(3),
                                      0, size_code);
          lanes[e].push_dispatch(make_send(thread, (numbers[i] + 9) % 128, $urandom));
          lanes[e].push_dispatch(make_alu(thread, $urandom_range(2), 3, $urandom_range(63), sources[0], sources[1],
                                          sources[2], make_dest(110, 0, 1, 2)));
          // Gathered, with only the last lane starting at byte 31 or beyond
          sources[slot] = size_code == 1 ? make_source(numbers[i], 17, 4, 3, 1, 1)
                                         : make_source(numbers[i], 3 + $urandom_range(1), 4, 3, 1, 2);
          lanes[e].push_dispatch(make_send(thread, (numbers[i] + 9) % 128, $urandom));
          lanes[e].push_dispatch(make_alu(thread, 0, 3, $urandom_range(63), sources[0], sources[1], sources[2],
                                          make_dest(112, 0, 1, 2)));
          // The next slot reads another register of the bank that the crossing element needs
          sources[(slot + 1) % 3] = make_source((numbers[i] + 9) % 128, 0, 4, 3, 1, 2);
          lanes[e].push_dispatch(make_alu(thread, 0, 3, $urandom_range(63), sources[0], sources[1], sources[2],
                                          make_dest(116, 0, 1, 2)));
          sources[slot] = make_source(numbers[i], size_code == 1 ? 31 : 29 + $urandom_range(2), 0, $urandom_range(3),
                                      0, size_code);
          lanes[e].push_dispatch(make_alu(thread, 0, 3, $urandom_range(63), sources[0], sources[1], sources[2],
                                          make_dest(118, 0, 1, 2)));
        end
    wait_idle(3000, "elements across a register boundary");

    // Replicated elements at every byte offset and size, in every source slot
    for (int e = 0; e < EUS; e++)
      for (int offset = 0; offset < 32; offset++)
        for (int size_code = 0; size_code < 3; size_code++) begin
          logic [20:0] sources[3];
          for (int s = 0; s < 3; s++)
            sources[s] = make_source(numbers[$urandom_range(numbers.size() - 1)], (offset + 11 * s) % 32, 0,
                                     $urandom_range(3), 0, (size_code + s) % 3);
          lanes[e].push_dispatch(make_alu($urandom_range(3), 0, 3, $urandom_range(63), sources[0], sources[1],
                                          sources[2], make_dest(114, 0, 1, 2)));
        end
    wait_idle(3000, "replicated elements at every offset");

    // Returns to EU 6 and 7 are dropped and change no EU
    for (int t = 0; t < 4; t++) begin
      queue_return(6, t, 0, {16{$urandom}});
      queue_return(7, t, 63, {16{$urandom}});
    end
    wait_core(40);
    for (int e = 0; e < EUS; e++)
      for (int t = 0; t < 4; t++) begin
        lanes[e].push_dispatch(make_send(t, 0, $urandom));
        lanes[e].push_dispatch(make_send(t, 63, $urandom));
      end
    wait_idle(3000, "reads after returns to EU 6 and 7");

    // Back-to-back and overlapping returns to one pair: the last one stays
    for (int e = 0; e < EUS; e++) begin
      queue_return(e, 2, 40, {16{$urandom}});
      queue_return(e, 2, 40, {16{$urandom}});
      queue_return(e, 2, 41, {16{$urandom}});
      queue_return(e, 3, 127, {16{$urandom}});
      queue_return(e, 3, 0, {16{$urandom}});
    end
    wait_idle(2000, "overlapping returns");
    for (int e = 0; e < EUS; e++) begin
      lanes[e].push_dispatch(make_send(2, 40, $urandom));
      lanes[e].push_dispatch(make_send(2, 41, $urandom));
      lanes[e].push_dispatch(make_send(3, 127, $urandom));
      lanes[e].push_dispatch(copy_pair(3, 127, 20));
      lanes[e].push_dispatch(make_send(3, 20, $urandom));
    end
    wait_idle(2000, "reads of overlapping returns");
    returns_behind_writes();
    returns_behind_head();
    return_crossover();
    check_credits_home("returns");
  endtask

  // Every EU has issued the given number of passes since the counts were taken
  task automatic wait_passes(input longint passes_before[EUS], input int count, input string what);
    int waited;
    waited = 0;
    for (int e = 0; e < EUS; e++)
      while (passes_seen[e] - passes_before[e] < count && waited < 400) begin
        @(posedge core_clk);
        waited++;
      end
    for (int e = 0; e < EUS; e++)
      if (passes_seen[e] - passes_before[e] < count)
        fail($sformatf("%s: eu%0d issued %0d of %0d passes", what, e, passes_seen[e] - passes_before[e], count));
  endtask

  task automatic wait_returns_sent(input string what);
    int waited;
    waited = 0;
    while (return_queue.size() != 0 && waited < 100) begin
      @(posedge core_clk);
      waited++;
    end
    if (return_queue.size() != 0) fail($sformatf("%s: %0d returns never sent", what, return_queue.size()));
  endtask

  // Two returns wait in order: the head into r2 and r3 for bank 3, which partial writes hold, and the next into
  // r13 and r14, whose banks are free, behind it. A read of r13 dispatched after both must wait for the second
  // return's write, also in the cycle in which the head is written. Each return entry takes the head in turn.
  task automatic returns_behind_head();
    longint passes_before[EUS];
    for (int round = 0; round < 4; round++) begin
      for (int e = 0; e < EUS; e++) begin
        queue_return(e, 0, 2, {random_register(), random_register()});
        queue_return(e, 0, 13, {random_register(), random_register()});
      end
      wait_idle(2000, "pairs for returns behind the head");
      for (int e = 0; e < EUS; e++) begin
        queue_return(e, 0, 60, {random_register(), random_register()});
        queue_return(e, 0, 62, {random_register(), random_register()});
        if (round % 2 != returns_to[e] % 2) queue_return(e, 0, 64, {random_register(), random_register()});
      end
      wait_idle(2000, "returns to other pairs");

      for (int e = 0; e < EUS; e++) begin
        pipe_result_hold[e] = 1'b1;
        passes_before[e] = passes_seen[e];
        for (int k = 0; k < 16; k++)
          lanes[e].push_dispatch(make_alu(1 + k % 3, 0, 0, 8'h07 | 8'((k % 8) << 3), '0, '0, '0,
                                          make_dest(19 + 8 * (k / 3), 2, 1, 1)));
      end
      wait_passes(passes_before, 16, "partial writes ahead of returns behind the head");

      directed_returns = 1'b1;
      for (int e = 0; e < EUS; e++) pipe_result_hold[e] = 1'b0;
      wait_core(2);
      for (int e = 0; e < EUS; e++) begin
        queue_return(e, 0, 2, {random_register(), random_register()});
        queue_return(e, 0, 13, {random_register(), random_register()});
      end
      wait_returns_sent("returns behind the head");
      wait_core(6);
      for (int e = 0; e < EUS; e++) begin
        lanes[e].push_dispatch(make_alu(0, 0, 1, 0, make_source(13, 0, 4, 3, 1, 2), '0, '0, make_dest(45, 0, 1, 2)));
        lanes[e].push_dispatch(make_alu(0, 0, 1, 0, make_source(2, 0, 4, 3, 1, 2), '0, '0, make_dest(44, 0, 1, 2)));
      end
      wait_idle(3000, "returns behind the head");
      directed_returns = 1'b0;
    end
  endtask

  // A read of r2 from all three source slots dispatched at each offset from a return into r2, once with the
  // return in each return entry. Partial writes hold bank 3, so the return waits in its entry. Whether a slot sees
  // the return, and when a read that waits for it issues, depend only on when the return and the read reach the
  // EU. So the first offset at which each slot sees the return, and the read's timing against ret_credit, must be
  // the same for both entries. The third slot may read a cycle after the other two, because only two sources are
  // gathered a cycle. The reference model is told to ignore r2 and r3, and the bench judges the reads itself.
  task automatic return_crossover();
    longint passes_before[EUS];
    localparam int FIRST = -4;
    localparam int OFFSETS = 15;
    int outcome[EUS][3][2][OFFSETS];  // 0 old data, 1 new data, 2 neither
    longint after_credit[EUS][2][OFFSETS];
    for (int round = 0; round < 2 * OFFSETS; round++) begin
      int offset;
      int entry;
      int accepted_before;
      bit forgotten[EUS];
      logic [511:0] previous[EUS];
      logic [511:0] returned[EUS];
      offset = FIRST + round / 2;
      entry = round % 2;
      // Two returns to other pairs leave both entries naming other registers, and a third one moves the entry
      for (int e = 0; e < EUS; e++) begin
        previous[e] = {random_register(), random_register()};
        returned[e] = {random_register(), random_register()};
        queue_return(e, 0, 2, previous[e]);
      end
      wait_idle(2000, "pairs before a return crossover");
      for (int e = 0; e < EUS; e++) begin
        queue_return(e, 0, 60, {random_register(), random_register()});
        queue_return(e, 0, 62, {random_register(), random_register()});
        if (entry != returns_to[e] % 2) queue_return(e, 0, 64, {random_register(), random_register()});
      end
      wait_idle(2000, "returns to other pairs before a return crossover");
      for (int e = 0; e < EUS; e++) begin
        pipe_result_hold[e] = 1'b1;
        passes_before[e] = passes_seen[e];
        for (int k = 0; k < 16; k++)
          lanes[e].push_dispatch(make_alu(1 + k % 3, 0, 0, 8'h07 | 8'((k % 8) << 3), '0, '0, '0,
                                          make_dest(19 + 8 * (k / 3), 2, 1, 1)));
      end
      wait_passes(passes_before, 16, "partial writes ahead of a return crossover");
      for (int e = 0; e < EUS; e++) pipe_result_hold[e] = 1'b0;

      // The return for EU e leaves at tick 4 + e, and its read at tick 4 + e + offset
      directed_returns = 1'b1;
      accepted_before = returns_accepted;
      for (int e = 0; e < EUS; e++) forgotten[e] = 1'b0;
      for (int tick = 0; tick < 40; tick++) begin
        @(negedge core_clk);
        if (tick == 4)
          for (int e = 0; e < EUS; e++) queue_return(e, 0, 2, returned[e]);
        for (int e = 0; e < EUS; e++) begin
          if (tick == 4 + e + offset)
            lanes[e].push_dispatch(make_alu(0, 0, 3, 0, make_source(2, 0, 4, 3, 1, 2), make_source(2, 0, 4, 3, 1, 2),
                                            make_source(2, 0, 4, 3, 1, 2), make_dest(44, 0, 1, 2)));
          if (!forgotten[e] && returns_accepted - accepted_before > e) begin
            for (int r = 2; r < 4; r++)
              for (int b = 0; b < 32; b++) board[e].file.known[0][r][b] = 1'b0;
            forgotten[e] = 1'b1;
          end
        end
      end
      wait_idle(2000, "return crossover");
      directed_returns = 1'b0;
      for (int e = 0; e < EUS; e++) begin
        for (int s = 0; s < 3; s++)
          outcome[e][s][entry][round / 2] = last_sources[e][s] === previous[e][255:0] ? 0
                                            : last_sources[e][s] === returned[e][255:0] ? 1 : 2;
        after_credit[e][entry][round / 2] = last_pass_at[e] - last_ret_credit_at[e];
      end
    end

    for (int e = 0; e < EUS; e++) begin
      for (int s = 0; s < 3; s++) begin
        int first_new[2];
        for (int entry = 0; entry < 2; entry++) begin
          first_new[entry] = OFFSETS;
          for (int k = 0; k < OFFSETS; k++) begin
            if (outcome[e][s][entry][k] == 2)
              fail($sformatf("eu%0d read r2 in source %0d at offset %0d from a return: %s", e, s, FIRST + k,
                             "neither the old nor the returned data"));
            if (outcome[e][s][entry][k] == 1 && first_new[entry] == OFFSETS) first_new[entry] = k;
            if (outcome[e][s][entry][k] == 0 && first_new[entry] < OFFSETS)
              fail($sformatf("eu%0d read old r2 in source %0d at offset %0d from a return, after new data at %0d", e,
                             s, FIRST + k, FIRST + first_new[entry]));
          end
        end
        $display("eu%0d: reads in source %0d see a return from offset %0d and %0d", e, s, FIRST + first_new[0],
                 FIRST + first_new[1]);
        if (first_new[0] != first_new[1])
          fail($sformatf("eu%0d: reads in source %0d see a return from offset %0d in one entry and %0d in the other", e,
                         s, FIRST + first_new[0], FIRST + first_new[1]));
      end
      for (int k = 0; k < OFFSETS; k++) begin
        bit waited;
        waited = 1'b1;
        for (int s = 0; s < 3; s++) waited &= outcome[e][s][0][k] == 1 && outcome[e][s][1][k] == 1;
        if (waited && after_credit[e][0][k] != after_credit[e][1][k])
          fail($sformatf("eu%0d: a read at offset %0d from a return passes %0d and %0d cycles after ret_credit",
                         e, FIRST + k, after_credit[e][0][k], after_credit[e][1][k]));
      end
    end
  endtask

  // Returns held in each EU behind read-modify-writes to the bank of their second register, while readers of the
  // returned registers wait for operand credits at issue and in decode. The returns are accepted well before the
  // credits come, so the readers must wait for the returns' writes and see the new data.
  task automatic returns_behind_writes();
    longint passes_before[EUS];
    for (int round = 0; round < 3; round++) begin
      bit uniform;
      int first;
      uniform = round == 1;
      first = round == 2 ? 10 : 2;
      for (int e = 0; e < EUS; e++) begin
        queue_return(e, 0, 2, uniform ? {uniform_register(), uniform_register()}
                                      : {random_register(), random_register()});
        queue_return(e, 0, 10, uniform ? {uniform_register(), uniform_register()}
                                       : {random_register(), random_register()});
      end
      wait_idle(2000, "pairs for returns behind writes");

      // Both return entries last held other pairs, so a stale entry cannot stand in for a new return
      for (int e = 0; e < EUS; e++) begin
        queue_return(e, 0, 60, {random_register(), random_register()});
        queue_return(e, 0, 62, {random_register(), random_register()});
        if (round == 2) queue_return(e, 0, 64, {random_register(), random_register()});
      end
      wait_idle(2000, "returns to other pairs");

      // Twenty partial writes into bank 3 on exactly twenty operand credits, their results held in the pipes
      for (int e = 0; e < EUS; e++) begin
        pipe_refill_hold[e] = 1'b1;
        pipe_result_hold[e] = 1'b1;
        passes_before[e] = passes_seen[e];
        for (int k = 0; k < 20; k++)
          lanes[e].push_dispatch(make_alu(1 + k % 3, 0, 0, 8'h07 | 8'((k % 8) << 3), '0, '0, '0,
                                          make_dest(19 + 8 * (k / 3), 2, 1, 1)));
      end
      wait_core(30);
      for (int e = 0; e < EUS; e++) pipe_extra[e] = 20 - pipe_full[e];
      wait_passes(passes_before, 20, "partial writes ahead of returns behind writes");
      wait_core(4);
      for (int e = 0; e < EUS; e++) begin
        if (opnd_block_credits[e] != 0) fail($sformatf("eu%0d kept %0d operand credits", e, opnd_block_credits[e]));
        // Tagged regions when the pairs are uniform, whole registers otherwise
        lanes[e].push_dispatch(make_alu(0, 0, 1, 0, uniform ? make_source(2, 0, 0, 3, 1, 2)
                                                            : make_source(2, 0, 4, 3, 1, 2),
                                        '0, '0, make_dest(44, 0, 1, 2)));
        lanes[e].push_dispatch(make_alu(0, 0, 2, 1, uniform ? make_source(10, 4, 1, 3, 0, 2)
                                                            : make_source(10, 0, 4, 3, 1, 2),
                                        make_source(11, 8, 0, 0, 0, 2), '0, make_dest(45, 0, 1, 2)));
      end
      wait_core(16);

      // Stream, returns, then two credits while the stream still holds bank 3
      directed_returns = 1'b1;
      for (int e = 0; e < EUS; e++) pipe_result_hold[e] = 1'b0;
      wait_core(2);
      for (int e = 0; e < EUS; e++) begin
        queue_return(e, 0, first, {random_register(), random_register()});
        queue_return(e, 0, 12 - first, {random_register(), random_register()});
      end
      wait_returns_sent("returns behind writes");
      wait_core(4);
      for (int e = 0; e < EUS; e++) pipe_extra[e] = 2;
      wait_core(30);

      // The extra credits stand for passes the pipes will not credit again
      for (int e = 0; e < EUS; e++) begin
        pipe_refill[e] -= 22 - pipe_full[e];
        pipe_refill_hold[e] = 1'b0;
      end
      wait_idle(3000, "returns behind writes to their second bank");
      directed_returns = 1'b0;
    end
  endtask

  // RANDOM TRAFFIC

  task automatic test_random();
    load_registers(0, 1, 0, 63, 1'b0);
    dispatch_gaps = 1'b1;
    pipe_latency_spread = 5;
    thread_stop = 1'b0;
    thread_stopped = 1'b0;
    fork
      begin
        while (!thread_stop) begin
          int choice;
          choice = $urandom_range(9);
          if (choice < 6) check_counter($urandom_range(5), $urandom_range(1));
          else if (choice < 8) write_ctrl($urandom);
          else csr_expect(CSR_ID, 32'h4752_0020, "ID in random traffic");
        end
        thread_stopped = 1'b1;
      end
    join_none
    for (int k = 0; k < 3000; k++) begin
      @(negedge core_clk);
      for (int e = 0; e < EUS; e++)
        if (lanes[e].dispatch.size() < 3 && $urandom_range(2) == 0) lanes[e].push_dispatch(random_insn(2));
      if ($urandom_range(3) == 0) begin
        int e;
        int t;
        int r;
        e = $urandom_range(5);
        t = $urandom_range(1);
        r = $urandom_range(127);
        if (!pair_busy(e, t, r) && !ret_pending[e][t * 128 + r] && !ret_pending[e][pair_next(t * 128 + r)]
            && return_queue.size() < 6)
          queue_return($urandom_range(15) == 0 ? 6 + $urandom_range(1) : e, t, r, {16{$urandom}});
      end
      if (k % 100 == 0) begin
        for (int e = 0; e < EUS; e++) begin
          pipe_result_hold[e] = $urandom_range(3) == 0;
          pipe_refill_hold[e] = $urandom_range(3) == 0;
          dispatch_hold[e] = $urandom_range(7) == 0;
        end
        ret_hold = $urandom_range(3) == 0;
        snd_refill_hold = $urandom_range(3) == 0;
      end
    end
    for (int e = 0; e < EUS; e++) begin
      pipe_result_hold[e] = 1'b0;
      pipe_refill_hold[e] = 1'b0;
      dispatch_hold[e] = 1'b0;
    end
    ret_hold = 1'b0;
    snd_refill_hold = 1'b0;
    dispatch_gaps = 1'b0;
    thread_stop = 1'b1;
    while (!thread_stopped) @(posedge core_clk);
    wait_idle(4000, "random traffic");
    check_all_counters();
    check_credits_home("random traffic");
  endtask

  // TEST SELECTION

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    trace = $test$plusargs("trace");
    $display("grf_top_tb: test %s, seed %0d, core_clk %0.3f ns", test_name, seed, core_period);
    if (test_name == "send") begin
      snd_full = 12;
      snd_initial_hold = 1'b1;
    end
    power_on();
    case (test_name)
      "workload": test_workload();
      "fabric": test_fabric();
      "csr": test_csr();
      "reset": test_reset();
      "credits": test_credits();
      "send": test_send();
      "return": test_return();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_core(20);
    for (int e = 0; e < EUS; e++) begin
      board[e].report_leftovers();
      errors += board[e].errors;
    end
    $display("core cycles %0d, fab words %0d, returns %0d, payloads %0d", cycle, fab_words, returns_accepted,
             total_payloads());
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // WATCHDOG

  initial begin
    int limit_us;
    limit_us = 100;
    void'($value$plusargs("limit_us=%d", limit_us));
    #(limit_us * 1000.0);
    $display("BENCH FAIL: watchdog after %0d us in test %s", limit_us, test_name);
    $finish;
  end

endmodule
