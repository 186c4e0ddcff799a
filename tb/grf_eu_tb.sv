`timescale 1ns/1ps

module grf_eu_tb;

  import grf_pkg::*;
  import grf_model_pkg::*;

  // CLOCK
  real    period_ns = 0.833;
  int     high_ps = 417;
  int     low_ps = 416;
  longint cycle = 0;
  longint cycle_limit = 60000;
  longint trace_from = -1;
  longint trace_to = -1;
  logic   core_clk = 1'b0;

  // The cycle count moves just before the rising edge, so every process at the edge reads the same number.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.833;
    high_ps = int'(period_ns * 500.0);
    low_ps = int'(period_ns * 1000.0) - high_ps;
    forever begin
      #(low_ps / 1000.0);
      cycle = cycle + 1;
      core_clk = 1'b1;
      #(high_ps / 1000.0);
      core_clk = 1'b0;
      if (cycle > cycle_limit) begin
        $display("BENCH FAIL watchdog after %0d cycles", cycle);
        $finish;
      end
    end
  end

  // PORTS
  logic         core_rst_n = 1'b0;
  logic         disp_valid = 1'b0;
  logic [127:0] disp_data = '0;
  logic         disp_credit;
  logic         opnd_valid;
  logic [255:0] opnd_data0;
  logic [255:0] opnd_data1;
  logic [255:0] opnd_data2;
  logic [33:0]  opnd_info;
  logic         opnd_credit;
  logic         res_valid;
  logic [255:0] res_data;
  logic [31:0]  res_info;
  logic         res_credit;
  logic         res_link;
  logic         ret_valid = 1'b0;
  logic [1:0]   ret_thread = '0;
  logic [6:0]   ret_reg = '0;
  logic [511:0] ret_data = '0;
  logic         ret_credit;
  logic         snd_req;
  logic         snd_gnt = 1'b0;
  logic         snd_valid;
  logic [31:0]  snd_desc;
  logic [511:0] snd_data;
  logic [1:0]   cmp_enable = 2'b11;
  logic [1:0]   enable_request = 2'b11;
  bit           reset_request = 1;
  logic [1:0]   cmp_event;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = 8'h00;
  logic [7:0]   scan_out;

  // Requests from the test sequence. The drivers apply them at the next rising edge, so a request made at the
  // falling edge of cycle c takes effect in cycle c+1.
  logic         disp_inject = 1'b0;
  bit           disp_inject_taken = 0;  // the EU must take it
  logic [127:0] disp_inject_data = '0;
  logic         ret_inject = 1'b0;
  bit           ret_inject_taken = 0;
  logic [1:0]   ret_inject_thread = '0;
  logic [6:0]   ret_inject_reg = '0;
  logic [511:0] ret_inject_data = '0;
  logic         res_inject = 1'b0;
  logic [255:0] res_inject_data = '0;
  logic [31:0]  res_inject_info = '0;
  logic         credit_inject = 1'b0;
  logic         gnt_inject = 1'b0;

  logic         res_inject_q = 1'b0;
  logic [255:0] res_inject_data_q = '0;
  logic [31:0]  res_inject_info_q = '0;
  logic         credit_inject_q = 1'b0;
  logic         pipe_opnd_credit;
  logic         pipe_res_valid;
  logic [255:0] pipe_res_data;
  logic [31:0]  pipe_res_info;

  assign res_valid = pipe_res_valid | res_inject_q;
  assign res_data = res_inject_q ? res_inject_data_q : pipe_res_data;
  assign res_info = res_inject_q ? res_inject_info_q : pipe_res_info;
  assign opnd_credit = pipe_opnd_credit | credit_inject_q;

  grf_eu dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .disp_valid  (disp_valid),
    .disp_data   (disp_data),
    .disp_credit (disp_credit),
    .opnd_valid  (opnd_valid),
    .opnd_data0  (opnd_data0),
    .opnd_data1  (opnd_data1),
    .opnd_data2  (opnd_data2),
    .opnd_info   (opnd_info),
    .opnd_credit (opnd_credit),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .res_info    (res_info),
    .res_credit  (res_credit),
    .res_link    (res_link),
    .ret_valid   (ret_valid),
    .ret_thread  (ret_thread),
    .ret_reg     (ret_reg),
    .ret_data    (ret_data),
    .ret_credit  (ret_credit),
    .snd_req     (snd_req),
    .snd_gnt     (snd_gnt),
    .snd_valid   (snd_valid),
    .snd_desc    (snd_desc),
    .snd_data    (snd_data),
    .cmp_enable  (cmp_enable),
    .cmp_event   (cmp_event),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // EXECUTION PIPE
  bit   checking = 0;
  int   pipe_count = 12;
  int   pipe_latency = 3;
  int   pipe_capacity = 24;
  logic hold_operands = 1'b0;
  logic hold_credits = 1'b0;
  logic hold_results = 1'b0;
  logic checking_q = 1'b0;
  int   pipe_count_q = 12;
  int   pipe_latency_q = 3;
  int   pipe_capacity_q = 24;
  logic hold_operands_q = 1'b0;
  logic hold_credits_q = 1'b0;
  logic hold_results_q = 1'b0;
  logic pipe_idle;
  int   pipe_result_credits;
  int   pipe_granted;
  int   pipe_passes;
  int   pipe_results;
  int   pipe_link_faults;

  grf_exec_pipe pipe (
    .clk             (core_clk),
    .checking        (checking_q),
    .opnd_valid      (opnd_valid),
    .opnd_data0      (opnd_data0),
    .opnd_data1      (opnd_data1),
    .opnd_data2      (opnd_data2),
    .opnd_info       (opnd_info),
    .opnd_credit     (pipe_opnd_credit),
    .res_valid       (pipe_res_valid),
    .res_data        (pipe_res_data),
    .res_info        (pipe_res_info),
    .res_credit      (res_credit),
    .res_link        (res_link),
    .operand_credits (pipe_count_q),
    .latency         (pipe_latency_q),
    .capacity        (pipe_capacity_q),
    .hold_operands   (hold_operands_q),
    .hold_credits    (hold_credits_q),
    .hold_results    (hold_results_q),
    .idle            (pipe_idle),
    .result_credits  (pipe_result_credits),
    .operand_granted (pipe_granted),
    .passes_taken    (pipe_passes),
    .results_sent    (pipe_results),
    .link_faults     (pipe_link_faults)
  );

  // BENCH STATE
  grf_eu_reference sb;
  string  test_name = "";
  int     seed = 1;
  int     bench_checks = 0;
  int     bench_errors = 0;
  int     disp_credits = DISPATCH_CREDITS;
  int     ret_credits = RETURN_CREDITS;
  int     dispatched = 0;
  int     returned = 0;
  logic [128:0] dispatch_queue[$];  // {quiescent, word}
  logic [521:0] return_queue[$];    // {ahead, thread, register, data}
  int     pending_requests = 0;
  int     send_outstanding = 0;
  longint payload_due[$];
  int     grant_min = 0;
  int     grant_max = 2;
  int     grant_wait = 0;
  int     collapse_pulses = 0;
  int     broadcast_pulses = 0;
  bit     reset_previous = 1;
  longint release_edge = -1;
  int     link_delay = -1;
  bit     link_up = 0;
  int     resets = 0;
  longint pass_first = -1;
  longint pass_last = -1;
  int     pass_count = 0;
  int     min_ret_credits = RETURN_CREDITS;
  int     min_result_credits = RESULT_CREDITS;
  int     ret_pulses = 0;
  longint res_credit_first = -1;
  longint res_credit_last = -1;
  int     res_credit_count = 0;
  logic [543:0] send_log[$];
  int     reset_faults = 0;
  string  reset_fault_first = "";
  // Edges from the edge that samples a return to the one after which ret_credit is 1
  int     return_bound_alone = 7;     // no other return outstanding
  int     return_bound_behind = 11;   // one return ahead
  longint return_taken[$];            // pin cycle of each return not yet credited
  int     return_bound[$];
  bit     return_overdue = 0;
  int     returns_credited = 0;
  int     return_wait_last = -1;
  int     return_wait_alone = -1;     // longest wait of each kind
  int     return_wait_behind = -1;

  function automatic void fail(string message);
    bench_errors++;
    $error("%0d: %s", cycle, message);
  endfunction

  function automatic void expect_true(bit condition, string message);
    bench_checks++;
    if (!condition) fail(message);
  endfunction

  // MONITOR AND DRIVERS
  // Outputs are sampled at the edge (the cycle before it); inputs change just after it.
  always @(posedge core_clk) begin
    longint pin;
    bit in_reset;
    pin = cycle - 1;
    in_reset = (core_rst_n !== 1'b1);
    if (pin >= trace_from && pin <= trace_to)
      $display("trace %0d: rst_n %b | disp %b credit %b | opnd %b info %h credit %b | res %b credit %b link %b%s", pin,
               core_rst_n, disp_valid, disp_credit, opnd_valid, opnd_info, opnd_credit, res_valid, res_credit, res_link,
               $sformatf(" | ret %b credit %b | req %b gnt %b snd %b | event %b", ret_valid, ret_credit, snd_req,
                         snd_gnt, snd_valid, cmp_event));

    // Reported at the end of the run, so that the rest of a reset run still goes on
    if (checking && reset_previous) begin
      bench_checks++;
      if (opnd_valid !== 1'b0 || res_credit !== 1'b0 || res_link !== 1'b0 || ret_credit !== 1'b0
          || snd_valid !== 1'b0 || disp_credit !== 1'b0 || snd_req !== 1'b0 || cmp_event !== 2'b00) begin
        reset_faults++;
        if (reset_faults == 1)
          reset_fault_first = {$sformatf("outputs active in the cycle after reset edge %0d: opnd_valid %b res_credit %b",
                                         pin, opnd_valid, res_credit),
                               $sformatf(" res_link %b ret_credit %b snd_valid %b disp_credit %b snd_req %b cmp_event %b",
                                         res_link, ret_credit, snd_valid, disp_credit, snd_req, cmp_event)};
      end
    end

    if (checking && !reset_previous) begin
      // LINK
      if (!link_up) begin
        if (res_link === 1'b1) begin
          link_up = 1;
          bench_checks++;
          if (pin - release_edge < 2 || pin - release_edge > 3)
            fail($sformatf("res_link rose %0d edges after reset ended, expected the third", pin - release_edge));
          if (link_delay >= 0 && link_delay != int'(pin - release_edge))
            fail("res_link delay differs from one reset to the next");
          link_delay = int'(pin - release_edge);
        end else if (res_link !== 1'b0) begin
          fail("res_link unknown");
        end else if (pin - release_edge > 3) begin
          fail("res_link still low four edges after reset");
        end
      end else if (res_link !== 1'b1) begin
        fail("res_link fell outside reset");
      end

      // CONTROL OUTPUTS KNOWN
      if ($isunknown({opnd_valid, disp_credit, ret_credit, res_credit, snd_req, snd_valid, cmp_event}))
        fail("control output unknown");

      // OPERANDS
      if (opnd_valid === 1'b1) begin
        sb.observe_pass(pin, opnd_info, opnd_data0, opnd_data1, opnd_data2);
        if (pass_first < 0) pass_first = pin;
        pass_last = pin;
        pass_count++;
      end

      // CREDITS
      if (disp_credit === 1'b1) begin
        disp_credits++;
        if (disp_credits > DISPATCH_CREDITS) fail("disp_credit beyond the eight queue entries");
      end
      if (ret_credit === 1'b1) begin
        ret_credits++;
        ret_pulses++;
        if (ret_credits > RETURN_CREDITS) fail("ret_credit beyond the two return entries");
      end
      if (res_credit === 1'b1) begin
        sb.observe_result_credit(pin);
        if (res_credit_first < 0) res_credit_first = pin;
        res_credit_last = pin;
        res_credit_count++;
      end
      if (pipe_result_credits < min_result_credits) min_result_credits = pipe_result_credits;

      // SEND
      if (snd_req === 1'b1) begin
        pending_requests++;
        send_outstanding++;
        if (send_outstanding > SEND_DEPTH) fail("more sends requested than the send buffer holds");
      end
      while (payload_due.size() > 0 && payload_due[0] < pin) begin
        fail($sformatf("no payload two cycles after the grant of cycle %0d", payload_due[0] - 2));
        void'(payload_due.pop_front());
      end
      if (payload_due.size() > 0 && payload_due[0] == pin) begin
        void'(payload_due.pop_front());
        bench_checks++;
        if (snd_valid === 1'b1) begin
          sb.observe_send(pin, snd_desc, snd_data);
          send_log.push_back({snd_desc, snd_data});
          send_outstanding--;
        end else begin
          fail($sformatf("no payload two cycles after the grant of cycle %0d", pin - 2));
        end
      end else if (snd_valid === 1'b1) begin
        fail("payload without a grant two cycles before");
      end

      // EVENTS
      if (cmp_event[0] === 1'b1) collapse_pulses++;
      if (cmp_event[1] === 1'b1) broadcast_pulses++;
    end

    // RETURN WAIT
    // Entries are written in arrival order, so each ret_credit pulse answers the oldest return. A return at the pins
    // in cycle t is sampled by edge t+1 and is late once no pulse has come after edge t+1+bound.
    if (checking && !in_reset) begin
      if (ret_credit === 1'b1) begin
        bench_checks++;
        if (return_taken.size() == 0) begin
          fail("ret_credit with no return outstanding");
        end else begin
          int wait_edges;
          int bound;
          wait_edges = int'(pin - return_taken.pop_front() - 1);
          bound = return_bound.pop_front();
          return_wait_last = wait_edges;
          if (bound == return_bound_alone && wait_edges > return_wait_alone) return_wait_alone = wait_edges;
          if (bound != return_bound_alone && wait_edges > return_wait_behind) return_wait_behind = wait_edges;
          returns_credited++;
          return_overdue = 0;
        end
      end
      if (return_taken.size() > 0 && !return_overdue && pin - return_taken[0] > return_bound[0]) begin
        return_overdue = 1;
        if (return_bound[0] == return_bound_alone)
          fail($sformatf("no ret_credit within %0d edges of the edge that sampled the lone return of cycle %0d",
                         return_bound[0], return_taken[0]));
        else
          fail($sformatf("no ret_credit within %0d edges of the edge that sampled the return of cycle %0d",
                         return_bound[0], return_taken[0]));
      end
      if (ret_valid === 1'b1) begin
        return_bound.push_back(return_taken.size() == 0 ? return_bound_alone : return_bound_behind);
        return_taken.push_back(pin);
      end
    end

    // RESET
    // The EU clears itself at this edge, so in-flight work is forgotten on both sides.
    if (in_reset) begin
      if (checking && !reset_previous) resets++;
      if (sb != null) sb.core_reset();
      disp_credits = DISPATCH_CREDITS;
      ret_credits = RETURN_CREDITS;
      pending_requests = 0;
      send_outstanding = 0;
      payload_due.delete();
      grant_wait = 0;
      collapse_pulses = 0;
      broadcast_pulses = 0;
      link_up = 0;
      return_taken.delete();
      return_bound.delete();
      return_overdue = 0;
    end else if (reset_previous) begin
      release_edge = cycle;
    end

    // DRIVERS
    core_rst_n <= !reset_request;
    cmp_enable <= enable_request;
    checking_q <= checking;
    pipe_count_q <= pipe_count;
    pipe_latency_q <= pipe_latency;
    pipe_capacity_q <= pipe_capacity;
    hold_operands_q <= hold_operands;
    hold_credits_q <= hold_credits;
    hold_results_q <= hold_results;
    res_inject_q <= res_inject;
    res_inject_data_q <= res_inject_data;
    res_inject_info_q <= res_inject_info;
    credit_inject_q <= credit_inject;
    disp_valid <= 1'b0;
    ret_valid <= 1'b0;
    snd_gnt <= gnt_inject;
    if (ret_inject) begin
      ret_valid <= 1'b1;
      ret_thread <= ret_inject_thread;
      ret_reg <= ret_inject_reg;
      ret_data <= ret_inject_data;
      if (ret_inject_taken) begin
        sb.push_return(int'(ret_inject_thread), int'(ret_inject_reg), ret_inject_data, 0);
        ret_credits--;
        returned++;
      end
    end else if (!in_reset && sb != null && return_queue.size() > 0 && ret_credits > 0) begin
      logic [521:0] entry;
      entry = return_queue.pop_front();
      ret_valid <= 1'b1;
      ret_thread <= entry[520:519];
      ret_reg <= entry[518:512];
      ret_data <= entry[511:0];
      sb.push_return(int'(entry[520:519]), int'(entry[518:512]), entry[511:0], entry[521]);
      ret_credits--;
      returned++;
    end
    if (disp_inject) begin
      disp_valid <= 1'b1;
      disp_data <= disp_inject_data;
      if (disp_inject_taken) begin
        void'(sb.push_instruction(disp_inject_data, cycle, 0));
        disp_credits--;
        dispatched++;
      end
    end else if (!in_reset && sb != null && dispatch_queue.size() > 0 && disp_credits > 0) begin
      logic [128:0] entry;
      entry = dispatch_queue.pop_front();
      disp_valid <= 1'b1;
      disp_data <= entry[127:0];
      void'(sb.push_instruction(entry[127:0], cycle, entry[128]));
      disp_credits--;
      dispatched++;
    end
    if (!in_reset && sb != null) begin
      if (grant_wait > 0) begin
        grant_wait--;
      end else if (pending_requests > 0) begin
        snd_gnt <= 1'b1;
        pending_requests--;
        payload_due.push_back(cycle + 2);
        grant_wait = (grant_max > grant_min) ? $urandom_range(grant_max, grant_min) : grant_min;
      end
    end
    if (ret_credits < min_ret_credits) min_ret_credits = ret_credits;
    reset_previous = in_reset;
  end

  // TESTS
  // Sequencing lives in a class so that its tasks are compiled once rather than inlined at each call.
  class grf_eu_tests;

    // STEPS
    // Directed code runs at the falling edge, between the drivers' edges.
    task step(int count = 1);
      repeat (count) @(negedge core_clk);
    endtask

    task set_enables(logic [1:0] value);
      enable_request = value;
      sb.set_enables(cycle + 1, value);
    endtask

    task issue(logic [127:0] word, bit quiescent = 0);
      dispatch_queue.push_back({quiescent, word});
    endtask

    task write_pair(int thread, int register_number, logic [511:0] data, bit ahead = 0);
      return_queue.push_back({ahead, 2'(thread), 7'(register_number), data});
    endtask

    function bit bench_idle();
      return dispatch_queue.size() == 0 && return_queue.size() == 0 && disp_credits == DISPATCH_CREDITS
             && ret_credits == RETURN_CREDITS && sb.quiet() && pipe_idle && pipe_result_credits == RESULT_CREDITS
             && pending_requests == 0 && payload_due.size() == 0 && link_up;
    endfunction

    // Everything dispatched has left and every write has had time to land
    task wait_idle(int limit = 4000, bit check_events = 1);
      int waited;
      waited = 0;
      step(1);
      while (!bench_idle()) begin
        step(1);
        waited++;
        if (waited > limit) begin
          fail({$sformatf("not idle after %0d cycles: queue %0d returns %0d disp credits %0d ret credits %0d", limit,
                           dispatch_queue.size(), return_queue.size(), disp_credits, ret_credits),
                $sformatf(" quiet %0b pipe idle %0b result credits %0d requests %0d payloads %0d link %0b", sb.quiet(),
                          pipe_idle, pipe_result_credits, pending_requests, payload_due.size(), link_up)});
          sb.report_leftovers();
          finish_run();
        end
      end
      step(16);
      if (check_events) sb.check_events(collapse_pulses, broadcast_pulses);
    endtask

    // RESET
    task apply_reset(int length = 4);
      reset_request = 1;
      step(length);
      checking = 1;
      reset_request = 0;
      wait_link();
    endtask

    task wait_link();
      int waited;
      waited = 0;
      while (!link_up) begin
        step(1);
        waited++;
        if (waited > 8) begin
          fail("res_link never rose after reset");
          finish_run();
        end
      end
      step(pipe_count + 4);
    endtask

    task flush_queues();
      dispatch_queue.delete();
      return_queue.delete();
    endtask

    // REGISTER DATA
    function logic [255:0] uniform_register(logic [31:0] value);
      return {8{value}};
    endfunction

    function logic [255:0] random_register();
      logic [255:0] value;
      for (int k = 0; k < 8; k++) value[32*k +: 32] = $urandom();
      return value;
    endfunction

    function logic [255:0] mixed_register();
      int kind;
      kind = $urandom_range(9, 0);
      if (kind < 6) return random_register();
      if (kind < 9) return uniform_register($urandom());
      return uniform_register({4{8'($urandom())}});
    endfunction

    // Every register pair of the threads in the mask, by returns
    task initialize(logic [3:0] threads);
      for (int index = 0; index < THREADS * REGISTERS / 2; index++)
        if (threads[index / 64]) write_pair(index / 64, 2 * (index % 64), {mixed_register(), mixed_register()});
      wait_idle(4000, 0);
    endtask

    task read_back(logic [3:0] threads);
      for (int index = 0; index < THREADS * REGISTERS / 2; index++)
        if (threads[index / 64]) issue(send_word(index / 64, 2 * (index % 64), $urandom()));
      wait_idle(6000);
    endtask

    task start(int credits, logic [3:0] threads = 4'hf);
      pipe_count = credits;
      hold_operands = 1'b0;
      hold_credits = 1'b0;
      hold_results = 1'b0;
      flush_queues();
      apply_reset(4);
      if (threads != 4'h0) initialize(threads);
    endtask

    // INSTRUCTION SHORTHAND
    function logic [20:0] src(int register_number, int offset, int vstride, int width, int hstride, int size);
      return source_region(register_number, offset, vstride, width, hstride, size);
    endfunction

    function logic [15:0] dst(int register_number, int offset, int hstride, int size);
      return destination_region(register_number, offset, hstride, size);
    endfunction

    function logic [127:0] alu(int thread, int lanes, logic [7:0] opcode, int sources, logic [20:0] source0,
                               logic [20:0] source1, logic [20:0] source2, logic [15:0] destination);
      return alu_word(thread, lanes, sources, opcode, source0, source1, source2, destination);
    endfunction

    function logic [15:0] full(int register_number);
      return dst(register_number, 0, 1, 4);
    endfunction

    function logic [20:0] whole(int register_number);
      return src(register_number, 0, 8, 8, 1, 4);
    endfunction

    function logic [20:0] scalar(int register_number, int offset, int size);
      return src(register_number, offset, 0, 1, 0, size);
    endfunction

    // Dispatch alone on an idle EU and give back the instruction's record
    task issue_alone(logic [127:0] word, output grf_instruction instruction);
      wait_idle();
      issue(word, 1);
      wait_idle();
      instruction = sb.last_instruction;
    endtask

    // Dispatch to operand pins on an idle EU: 7 cycles, and one more for each issue cycle the pass needs
    function int predicted_latency(logic [127:0] word);
      grf_instruction instruction;
      bit uniform[3];
      instruction = new(word);
      for (int s = 0; s < 3; s++)
        uniform[s] = (instruction.replicated[s] && cmp_enable[0])
                     || (instruction.shaped[s] && cmp_enable[1]
                         && sb.file.tag[instruction.thread][instruction.src_register[s]] == 1);
      return 6 + instruction.issue_cycles(0, uniform);
    endfunction

    task check_latency(logic [127:0] word, int intended);
      grf_instruction instruction;
      longint latency;
      int expected;
      wait_idle();
      expected = predicted_latency(word);
      expect_true(expected == intended, $sformatf("latency case predicts %0d cycles, written for %0d", expected,
                                                   intended));
      issue_alone(word, instruction);
      latency = instruction.first_pass_cycle - instruction.dispatch_cycle;
      bench_checks++;
      if (latency != expected)
        fail($sformatf("%s: operands %0d cycles after dispatch, expected %0d", instruction.text(), latency, expected));
      bench_checks++;
      if (latency > 8) fail($sformatf("%s: operands %0d cycles after issue, over the bound of 6", instruction.text(),
                                      latency - 2));
      $display("latency %s: %0d", instruction.text(), latency);
    endtask

    // RANDOM INSTRUCTIONS
    int pool_base[4] = '{0, 0, 0, 0};
    int pool_size = 16;

    function int pool_register(int thread);
      if ($urandom_range(19, 0) == 0) return $urandom_range(127, 0);
      return (pool_base[thread] + $urandom_range(pool_size - 1, 0)) % REGISTERS;
    endfunction

    function logic [20:0] random_source(int thread);
      int kind;
      int size;
      logic [20:0] field;
      kind = $urandom_range(9, 0);
      size = 1 << $urandom_range(2, 0);
      field = 21'($urandom());
      field[R_REG +: 7] = 7'(pool_register(thread));
      case (kind)
        0, 1: field = src(pool_register(thread), $urandom_range(31, 0), 0, 1 << $urandom_range(3, 0), 0, size);
        2: field = src(pool_register(thread), 0, 0, 8, 1, 4);
        3: field = src(pool_register(thread), 4 * $urandom_range(3, 0) + $urandom_range(1, 0) * (4 - size), 1, 8,
                       0, size);
        4, 5, 6: field = src(pool_register(thread), size * $urandom_range(3, 0), 8, 8, 1, size);
        default: ;
      endcase
      return field;
    endfunction

    function logic [15:0] random_destination(int thread);
      logic [15:0] field;
      if ($urandom_range(1, 0) == 0) return full(pool_register(thread));
      field = 16'($urandom());
      field[D_REG +: 7] = 7'(pool_register(thread));
      return field;
    endfunction

    function logic [127:0] random_instruction(int send_percent = 10, int full_mask_percent = 40);
      logic [127:0] word;
      int thread;
      word = {$urandom(), $urandom(), $urandom(), $urandom()};
      thread = $urandom_range(3, 0);
      word[I_THREAD +: 2] = 2'(thread);
      if ($urandom_range(99, 0) < send_percent) begin
        word[I_KIND] = 1'b1;
        word[I_SRC0 +: 7] = 7'(pool_register(thread));
        return word;
      end
      word[I_KIND] = 1'b0;
      word[I_SRC0 +: SRC_BITS] = random_source(thread);
      word[I_SRC1 +: SRC_BITS] = random_source(thread);
      word[I_SRC2 +: SRC_BITS] = random_source(thread);
      word[I_DST +: DST_BITS] = random_destination(thread);
      if ($urandom_range(99, 0) < full_mask_percent) word[I_OPCODE + 6 +: 2] = 2'b00;
      return word;
    endfunction

    // Random traffic for a number of cycles, with returns to pairs that nothing in flight touches
    task traffic(int cycles, int instruction_percent = 70, int return_percent = 10, int enable_permille = 10,
                 int hold_percent = 2, int send_percent = 10);
      int held;
      held = 0;
      for (int c = 0; c < cycles; c++) begin
        step(1);
        if (dispatch_queue.size() < 2 && $urandom_range(99, 0) < instruction_percent)
          issue(random_instruction(send_percent));
        if (return_queue.size() == 0 && ret_credits > 0 && $urandom_range(99, 0) < return_percent) begin
          for (int attempt = 0; attempt < 4; attempt++) begin
            int thread;
            int register_number;
            thread = $urandom_range(3, 0);
            register_number = pool_register(thread);
            if (!sb.pair_busy(thread, register_number, cycle)) begin
              write_pair(thread, register_number, {mixed_register(), mixed_register()});
              break;
            end
          end
        end
        if ($urandom_range(999, 0) < enable_permille) set_enables(2'($urandom()));
        if ($urandom_range(99, 0) < hold_percent) begin
          case ($urandom_range(2, 0))
            0: hold_operands = ~hold_operands;
            1: hold_credits = ~hold_credits;
            default: hold_results = ~hold_results;
          endcase
        end
        if (hold_operands || hold_credits || hold_results) held++;
        if (held > 40) begin
          hold_operands = 1'b0;
          hold_credits = 1'b0;
          hold_results = 1'b0;
          held = 0;
        end
        if ($urandom_range(199, 0) == 0) begin
          grant_min = $urandom_range(3, 0);
          grant_max = grant_min + $urandom_range(6, 0);
        end
      end
      hold_operands = 1'b0;
      hold_credits = 1'b0;
      hold_results = 1'b0;
    endtask

    // WORKLOAD
    // Reads come from banks 0 to 3 and writes go to banks 4 to 7, so no read meets a write claim.
    function int read_register(int banks_needed = 1);
      int base;
      base = 8 * $urandom_range(15, 0);
      return base + $urandom_range(4 - banks_needed, 0);
    endfunction

    function bit reads_stay_low(grf_instruction instruction, int s);
      for (int p = 0; p < instruction.passes; p++) begin
        int first;
        bit second;
        instruction.source_window(s, p, first, second);
        if (first % 8 > 3) return 0;
        if (second && (first + 1) % 8 > 3) return 0;
      end
      return 1;
    endfunction

    function int tagged_read_register(int thread);
      for (int attempt = 0; attempt < 32; attempt++) begin
        int r;
        r = read_register();
        if (sb.file.tag[thread][r] == 1) return r;
      end
      return -1;
    endfunction

    function logic [20:0] workload_source(int thread, int lanes);
      int tag_register;
      int kind;
      kind = $urandom_range(9, 0);
      if (kind < 3) begin
        int size;
        size = 1 << $urandom_range(2, 0);
        return src(read_register(), size * $urandom_range(32 / size - 1, 0), 0, 1 << $urandom_range(3, 0), 0, size);
      end
      tag_register = tagged_read_register(thread);
      if (kind == 3 && tag_register >= 0) return src(tag_register, 0, 0, 8, 1, 4);
      case ($urandom_range(4, 0))
        0: return src(read_register(lanes / 8), 0, 8, 8, 1, 4);
        1: return src(read_register(), 0, 0, 8, 1, 4);
        2: return src(read_register((lanes + 15) / 16), 0, 8, 8, 1, 2);
        3: return src(read_register(), 4 * $urandom_range(3, 0), 1, 8, 0, 4);
        default: return src(read_register(), 0, 8, 8, 1, 1);
      endcase
    endfunction

    function logic [15:0] workload_destination(int lanes);
      int base;
      base = 8 * $urandom_range(15, 0);
      if (lanes == 32) return full(base + 4);
      if (lanes == 16) return full(base + 4 + 2 * $urandom_range(1, 0));
      return full(base + 4 + $urandom_range(3, 0));
    endfunction

    // One instruction that meets the workload's rules, with its rule cycles and pass-writes
    function int passes_of(logic [127:0] word);
      return execution_lanes(word[I_SIZE +: 2]) / 8;
    endfunction

    function logic [127:0] workload_instruction(output int rule_cycles, output int writes, output int passes,
                                                output int nonuniform);
      for (int attempt = 0; attempt < 200; attempt++) begin
        logic [127:0] word;
        grf_instruction instruction;
        int thread;
        int lanes;
        int sources;
        bit uniform[3];
        bit collapsed;
        bit ok;
        thread = $urandom_range(3, 0);
        lanes = 8 << $urandom_range(2, 0);
        sources = $urandom_range(3, 0);
        word = alu(thread, lanes, $urandom_range(63, 0), sources, workload_source(thread, lanes),
                   workload_source(thread, lanes), workload_source(thread, lanes),
                   workload_destination(lanes));
        if (lanes == 32 && $urandom_range(1, 0) == 0) word[I_SIZE +: 2] = 2'd3;
        instruction = new(word);
        ok = 1;
        nonuniform = 0;
        for (int s = 0; s < 3; s++) begin
          uniform[s] = 0;
          if (s < sources) begin
            if (!reads_stay_low(instruction, s)) ok = 0;
            uniform[s] = instruction.replicated[s]
                         || (instruction.shaped[s] && sb.file.tag[thread][instruction.src_register[s]] == 1);
            if (!uniform[s]) nonuniform++;
          end
        end
        if (!ok) continue;
        collapsed = (nonuniform == 0);
        passes = collapsed ? 1 : instruction.passes;
        rule_cycles = 0;
        for (int p = 0; p < passes; p++) begin
          int cycles;
          cycles = instruction.issue_cycles(p, uniform);
          if (cycles != 1 + ((nonuniform > GATHER_UNITS) ? nonuniform - GATHER_UNITS : 0)) ok = 0;
          rule_cycles += cycles;
        end
        if (!ok) continue;
        writes = instruction.passes;
        return word;
      end
      fail("no workload instruction found");
      return '0;
    endfunction

    task test_workload();
      int rule_total;
      int passes_total;
      int by_lanes[3];
      int by_nonuniform[4];
      int collapsed_total;
      int debt;
      int count;
      real percent;
      longint measured;
      logic [127:0] program_words[$];
      int predicted_passes[$];
      start(12);
      set_enables(2'b11);
      for (int t = 0; t < THREADS; t++)
        for (int r = 0; r < 56; r += 2) write_pair(t, r, {random_register(), random_register()});
      wait_idle();

      // Issue-to-operand bound on an idle EU: sources in banks {0,1}, {2,3} and {4,5}
      check_latency(alu(0, 8, 3, 3, src(0, 4, 8, 8, 1, 4), src(2, 4, 8, 8, 1, 4), src(4, 4, 8, 8, 1, 4), full(30)), 8);
      check_latency(alu(1, 8, 3, 3, whole(0), whole(1), whole(2), full(6)), 8);
      check_latency(alu(2, 8, 1, 2, whole(8), whole(9), 21'd0, full(14)), 7);
      check_latency(alu(3, 8, 3, 3, whole(16), scalar(17, 4, 4), whole(18), full(22)), 7);
      check_latency(alu(0, 8, 0, 1, whole(24), 21'd0, 21'd0, full(30)), 7);
      check_latency(alu(1, 8, 5, 0, 21'd0, 21'd0, 21'd0, full(31)), 7);
      check_latency(alu(2, 32, 3, 3, whole(32), whole(41), whole(50), full(60)), 8);
      check_latency(alu(3, 16, 3, 3, scalar(40, 3, 1), scalar(41, 8, 2), scalar(42, 30, 4), full(60)), 7);

      // Pass-writes may run ahead of issue cycles by a few, which the result buffer absorbs
      rule_total = 0;
      passes_total = 0;
      collapsed_total = 0;
      by_lanes = '{0, 0, 0};
      by_nonuniform = '{0, 0, 0, 0};
      debt = 0;
      count = 0;
      while (count < 1200) begin
        logic [127:0] word;
        int rule_cycles;
        int writes;
        int passes;
        int nonuniform;
        word = workload_instruction(rule_cycles, writes, passes, nonuniform);
        if (count == 0 && rule_cycles != passes) continue;
        if (debt + writes - rule_cycles > 4) continue;
        debt = debt + writes - rule_cycles;
        if (debt < 0) debt = 0;
        program_words.push_back(word);
        predicted_passes.push_back(passes);
        by_lanes[passes_of(word) / 2]++;
        by_nonuniform[nonuniform]++;
        if (nonuniform == 0) collapsed_total++;
        rule_total += rule_cycles;
        passes_total += passes;
        count++;
      end

      wait_idle();
      pass_first = -1;
      pass_count = 0;
      sb.history.delete();
      sb.keep_history = 1;
      foreach (program_words[k]) issue(program_words[k]);
      wait_idle(20000);
      sb.keep_history = 0;
      foreach (sb.history[k])
        if (sb.history[k].passes_expected != predicted_passes[k])
          $display("workload: %s gave %0d passes%s, predicted %0d", sb.history[k].text(),
                   sb.history[k].passes_expected, sb.history[k].collapsed ? " collapsed" : "", predicted_passes[k]);
      measured = pass_last - pass_first + 1;
      percent = 100.0 * rule_total / measured;
      expect_true(pass_count == passes_total,
                  $sformatf("workload gave %0d passes, the rules give %0d", pass_count, passes_total));
      $display("workload: %0d instructions, %0d passes, %0d rule cycles, %0d measured cycles", program_words.size(),
               passes_total, rule_total, measured);
      $display("workload: SIMD8 %0d, SIMD16 %0d, SIMD32 %0d; non-uniform sources 0/1/2/3: %0d/%0d/%0d/%0d; collapsed %0d",
               by_lanes[0], by_lanes[1], by_lanes[2], by_nonuniform[0], by_nonuniform[1], by_nonuniform[2],
               by_nonuniform[3], collapsed_total);
      $display("FIGURE throughput_pct %0.1f", percent);
      $display("FIGURE cycles %0d", measured);
      read_back(4'hf);
    endtask

    // RANDOM
    task test_random();
      pipe_latency = $urandom_range(8, 1);
      for (int t = 0; t < THREADS; t++) pool_base[t] = $urandom_range(127, 0);
      pool_size = 8 + $urandom_range(16, 0);
      start($urandom_range(15, 3));
      set_enables(2'($urandom()));
      $display("random: seed %0d, %0d operand credits, latency %0d, pool of %0d", seed, pipe_count, pipe_latency,
               pool_size);
      traffic(9000);
      wait_idle(6000);
      read_back(4'hf);
    endtask

    // COMPRESSION
    logic [255:0] compress_data[2][REGISTERS];

    function void compress_registers();
      for (int index = 0; index < 2 * REGISTERS; index++)
        compress_data[index / REGISTERS][index % REGISTERS] = mixed_register();
      for (int t = 0; t < 2; t++) begin
        compress_data[t][40] = uniform_register(32'h11223344);
        compress_data[t][41] = uniform_register(32'h55667788);
        compress_data[t][44] = uniform_register(32'haaaabbbb);
        compress_data[t][45] = uniform_register(32'h01020304);
        compress_data[t][48] = uniform_register(32'h0badf00d);
        compress_data[t][49] = uniform_register(32'h0badf00d);
        compress_data[t][42] = random_register();
        compress_data[t][43] = random_register();
      end
    endfunction

    // Only full masks or none, so that a collapsed result writes what the full passes would
    function logic [127:0] compress_instruction();
      logic [127:0] word;
      int thread;
      int registers[$] = '{40, 41, 42, 44, 45, 48, 49, 60, 62, 64, 66, 68, 70, 72, 76, 80};
      thread = $urandom_range(1, 0);
      word = alu(thread, 8 << $urandom_range(2, 0), $urandom_range(63, 0) | ($urandom_range(3, 0) == 0 ? 8'h80 : 8'h00),
                 $urandom_range(3, 0), 21'd0, 21'd0, 21'd0, 16'd0);
      for (int s = 0; s < 3; s++) begin
        int r;
        int size;
        r = registers[$urandom_range(registers.size() - 1, 0)];
        size = 1 << $urandom_range(2, 0);
        case ($urandom_range(5, 0))
          0: word[I_SRC0 + s * SRC_BITS +: SRC_BITS] = scalar(r, $urandom_range(31, 0), size);
          1: word[I_SRC0 + s * SRC_BITS +: SRC_BITS] = src(r, 0, 0, 8, 1, 4);
          2: word[I_SRC0 + s * SRC_BITS +: SRC_BITS] = src(r, 4 * $urandom_range(7, 0) + $urandom_range(4 - size, 0),
                                                           0, 1, 0, size);
          3: word[I_SRC0 + s * SRC_BITS +: SRC_BITS] = src(r, 4 * $urandom_range(3, 0), 1, 8, 0, 4);
          4: word[I_SRC0 + s * SRC_BITS +: SRC_BITS] = src(r, 0, 8, 8, 1, 4);
          default: word[I_SRC0 + s * SRC_BITS +: SRC_BITS] = src(r, 2 * $urandom_range(1, 0), 0, 2, 1, 2);
        endcase
      end
      if ($urandom_range(2, 0) == 0)
        word[I_DST +: DST_BITS] = dst(registers[$urandom_range(registers.size() - 1, 7)], 2 * $urandom_range(15, 0),
                                      1 << $urandom_range(2, 0), 2);
      else
        word[I_DST +: DST_BITS] = full(registers[$urandom_range(registers.size() - 1, 7)]);
      return word;
    endfunction

    task test_compress();
      logic [127:0] program_words[$];
      logic [543:0] reference[$];
      logic [1:0] enables[6] = '{2'b00, 2'b11, 2'b01, 2'b10, 2'b11, 2'b00};
      bit quiescent[6] = '{1, 1, 1, 1, 0, 0};
      int collapsed[6];

      compress_registers();

      // Directed rows first, then random ones over the same registers
      program_words.push_back(alu(0, 8, 8'h00, 1, scalar(40, 0, 4), 21'd0, 21'd0, full(60)));
      program_words.push_back(alu(0, 16, 8'h00, 1, scalar(42, 4, 2), 21'd0, 21'd0, full(62)));
      program_words.push_back(alu(0, 8, 8'h01, 2, whole(40), whole(41), 21'd0, full(64)));
      program_words.push_back(alu(0, 16, 8'h01, 2, whole(40), whole(42), 21'd0, full(66)));
      program_words.push_back(alu(0, 8, 8'h00, 1, whole(60), 21'd0, 21'd0, full(68)));
      program_words.push_back(alu(0, 32, 8'h03, 3, src(44, 0, 0, 8, 1, 4), scalar(45, 0, 4), scalar(40, 0, 1),
                                  full(70)));
      program_words.push_back(alu(0, 8, 8'h00, 1, src(44, 0, 0, 2, 1, 2), 21'd0, 21'd0, full(74)));
      program_words.push_back(alu(0, 8, 8'h00, 1, scalar(44, 2, 2), 21'd0, 21'd0, full(75)));
      program_words.push_back(alu(0, 8, 8'h00, 1, src(44, 2, 2, 1, 0, 2), 21'd0, 21'd0, full(76)));
      program_words.push_back(alu(0, 8, 8'h07, 0, 21'd0, 21'd0, 21'd0, full(77)));
      program_words.push_back(alu(0, 8, 8'h00, 1, scalar(40, 0, 2), 21'd0, 21'd0, dst(78, 0, 2, 2)));
      program_words.push_back(alu(0, 16, 8'h00, 1, scalar(45, 0, 4), 21'd0, 21'd0, full(80)));
      program_words.push_back(alu(0, 16, 8'h01, 2, whole(80), src(81, 0, 0, 8, 1, 4), 21'd0, full(82)));
      program_words.push_back(alu(0, 16, 8'h00, 1, src(48, 0, 8, 8, 1, 4), 21'd0, 21'd0, full(84)));
      program_words.push_back(alu(0, 8, 8'h80, 1, scalar(40, 0, 4), 21'd0, 21'd0, full(86)));
      program_words.push_back(alu(0, 8, 8'h00, 1, whole(86), 21'd0, 21'd0, full(87)));
      for (int k = 0; k < 50; k++) program_words.push_back(compress_instruction());

      for (int run = 0; run < 6; run++) begin
        start(8, 4'h0);
        set_enables(enables[run]);
        for (int index = 0; index < REGISTERS; index++)
          write_pair(index / 64, 2 * (index % 64), {compress_data[index / 64][2 * (index % 64) + 1],
                                                    compress_data[index / 64][2 * (index % 64)]});
        wait_idle(4000, 0);
        send_log.delete();
        foreach (program_words[k]) begin
          issue(program_words[k], quiescent[run]);
          if (quiescent[run]) wait_idle();
        end
        wait_idle();
        collapsed[run] = sb.collapsed_count;
        read_back(4'h3);
        if (run == 0) begin
          reference = send_log;
        end else begin
          bench_checks++;
          if (send_log.size() != reference.size()) fail("compression changed the number of read-back payloads");
          else
            foreach (reference[k]) begin
              bench_checks++;
              if (send_log[k][511:0] !== reference[k][511:0])
                fail($sformatf("enables %b: read-back payload %0d differs from compression off", enables[run], k));
            end
        end
        $display("compress: enables %b, %s, %0d collapsed, %0d broadcast passes", enables[run],
                 quiescent[run] ? "one at a time" : "back to back", collapsed[run], broadcast_pulses);
      end
      expect_true(collapsed[0] == 0, "instructions collapsed with compression off");
      expect_true(collapsed[1] > 10, "few instructions collapsed with compression on");
    endtask

    // DESIGN REVIEW CASES
    task review_latency();
      check_latency(alu(0, 8, 8'h03, 3, src(0, 4, 8, 8, 1, 4), src(2, 4, 8, 8, 1, 4), src(4, 4, 8, 8, 1, 4),
                        full(30)), 8);
      check_latency(alu(0, 16, 8'h03, 3, src(0, 4, 8, 8, 1, 4), src(18, 4, 8, 8, 1, 4), src(36, 4, 8, 8, 1, 4),
                        full(30)), 8);
    endtask

    // A register tagged uniform is written with non-uniform data just before, or while, a reader waits
    task review_stale_tag(logic [1:0] enables);
      grf_instruction reader;
      set_enables(enables);
      write_pair(0, 50, {random_register(), random_register()});
      write_pair(0, 52, {random_register(), random_register()});
      write_pair(0, 54, {random_register(), random_register()});
      write_pair(0, 10, {uniform_register(32'h0b0b0b0b), uniform_register(32'h0a0a0a0a)});
      wait_idle();
      issue(alu(0, 8, 8'h01, 2, whole(50), whole(51), 21'd0, full(10)));
      issue(alu(0, 8, 8'h00, 1, whole(10), 21'd0, 21'd0, full(20)));
      issue(alu(0, 8, 8'h00, 1, src(10, 4, 1, 8, 0, 4), 21'd0, 21'd0, full(21)));
      wait_idle();

      write_pair(0, 10, {uniform_register(32'h0b0b0b0b), uniform_register(32'h0a0a0a0a)});
      wait_idle();
      pipe_latency = 20;
      issue(alu(0, 16, 8'h02, 3, whole(50), whole(52), scalar(54, 8, 4), full(10)));
      issue(alu(0, 8, 8'h00, 2, src(11, 0, 0, 8, 1, 4), whole(10), 21'd0, full(22)));
      wait_idle();
      pipe_latency = 3;

      // Return accepted after the reader's decode and before its issue: the reader holds no operand credit
      write_pair(0, 10, {uniform_register(32'h0b0b0b0b), uniform_register(32'h0a0a0a0a)});
      keep_credits(0);
      issue(alu(0, 8, 8'h00, 1, whole(10), 21'd0, 21'd0, full(23)));
      step(12);
      write_pair(0, 10, {random_register(), random_register()}, 1);
      step(12);
      reader = sb.last_instruction;
      expect_true(!reader.processed, "stale-tag reader issued without an operand credit");
      hold_credits = 1'b0;
      wait_idle();
    endtask

    // Tagged registers with different values, and a sub-dword region at two byte positions
    task review_two_registers();
      grf_instruction instruction;
      set_enables(2'b11);
      write_pair(0, 10, {uniform_register(32'h20000000), uniform_register(32'h10000000)});
      write_pair(0, 12, {uniform_register(32'h40000000), uniform_register(32'h30000000)});
      write_pair(0, 14, {uniform_register(32'h66666666), uniform_register(32'haaaabbbb)});
      write_pair(0, 40, {random_register(), uniform_register(32'h3f800000)});
      wait_idle();
      issue_alone(alu(0, 16, 8'h01, 2, whole(10), scalar(40, 0, 4), 21'd0, full(20)), instruction);
      expect_true(!instruction.collapsed, "r10<8;8,1> over two tagged registers collapsed");
      issue_alone(alu(0, 16, 8'h00, 1, src(10, 0, 8, 4, 0, 4), 21'd0, 21'd0, full(22)), instruction);
      expect_true(!instruction.collapsed, "r10<8;4,0> over four tagged registers collapsed");
      issue_alone(alu(0, 8, 8'h00, 1, src(14, 0, 0, 2, 1, 2), 21'd0, 21'd0, full(24)), instruction);
      expect_true(!instruction.collapsed, "<0;2,1>:w at two byte positions collapsed");
      issue_alone(alu(0, 16, 8'h00, 1, src(10, 0, 0, 8, 1, 4), 21'd0, 21'd0, full(26)), instruction);
      expect_true(instruction.collapsed, "r10<0;8,1> in one tagged register not collapsed");
      issue_alone(alu(0, 8, 8'h00, 1, src(14, 2, 2, 1, 0, 2), 21'd0, 21'd0, full(28)), instruction);
      expect_true(instruction.collapsed, "r14.2<2;1,0>:w in one tagged register not collapsed");
    endtask

    // Three partial writes to one register, back to back, then a read
    task review_partial_writes(bit burst);
      int baseline;
      write_pair(0, 20, {random_register(), random_register()});
      write_pair(0, 40, {random_register(), random_register()});
      write_pair(0, 42, {random_register(), random_register()});
      wait_idle();
      pipe_latency = 1;
      baseline = pipe_passes;
      if (burst) hold_results = 1'b1;
      issue(alu(0, 8, 8'h00, 1, src(40, 0, 8, 8, 1, 2), 21'd0, 21'd0, dst(20, 0, 1, 2)));
      issue(alu(0, 8, 8'h01, 2, src(41, 0, 8, 8, 1, 2), scalar(42, 6, 2), 21'd0, dst(20, 6, 1, 2)));
      issue(alu(0, 8, 8'h43, 3, whole(42), whole(43), whole(41), full(20)));
      issue(alu(0, 8, 8'h00, 1, whole(20), 21'd0, 21'd0, full(30)));
      issue(alu(0, 16, 8'h01, 2, whole(20), scalar(20, 5, 1), 21'd0, full(31)));
      if (burst) begin
        while (pipe_passes - baseline < 3) step(1);
        step(6);
        hold_results = 1'b0;
      end
      wait_idle();
      issue(send_word(0, 20, 32'h20202020));
      wait_idle();
      pipe_latency = 3;
    endtask

    // Scalars narrower than a dword at every byte offset, by replication and by tag
    task review_narrow_scalars(logic [1:0] enables);
      set_enables(enables);
      write_pair(0, 40, {random_register(), random_register()});
      write_pair(0, 42, {uniform_register(32'h55667788), uniform_register(32'h44332211)});
      wait_idle();
      for (int size = 1; size <= 2; size++)
        for (int offset = 0; offset < 32; offset++) begin
          issue(alu(0, 8, 8'h00, 1, scalar(40, offset, size), 21'd0, 21'd0, full(21)));
          issue(alu(0, 16, 8'h01, 2, scalar(40, offset, size), whole(41), 21'd0, full(22)));
        end
      wait_idle();
      for (int size = 1; size <= 2; size++)
        for (int position = 0; position < 4; position += size) begin
          grf_instruction instruction;
          issue_alone(alu(0, 8, 8'h00, 1, src(42, position, 4 / size, 1, 0, size), 21'd0, 21'd0, full(24)),
                      instruction);
          issue_alone(alu(0, 16, 8'h00, 1, src(42, 4 * (size - 1) + position, 0, 4, 4 / size, size), 21'd0, 21'd0,
                          full(26)), instruction);
        end
    endtask

    // A replicated element that crosses into the next register
    task review_crossing();
      grf_instruction instruction;
      write_pair(0, 40, {random_register(), random_register()});
      write_pair(0, 127, {random_register(), random_register()});
      wait_idle();
      for (int e = 0; e < 4; e++) begin
        set_enables(2'(e));
        issue_alone(alu(0, 8, 8'h00, 1, scalar(40, 30, 4), 21'd0, 21'd0, full(22)), instruction);
        issue_alone(alu(0, 32, 8'h00, 1, scalar(40, 29, 4), 21'd0, 21'd0, full(24)), instruction);
        issue_alone(alu(0, 8, 8'h01, 2, scalar(40, 31, 2), scalar(127, 31, 4), 21'd0, full(29)), instruction);
      end
      set_enables(2'b11);
    endtask

    // SIMD16 that overwrites its own source while partial results hold the bank of its second pass
    task review_self_overwrite();
      grf_instruction instruction;
      int sent;
      set_enables(2'b11);
      write_pair(0, 10, {random_register(), random_register()});
      wait_idle();
      pipe_latency = 2;
      hold_credits = 1'b1;
      for (int k = 0; k < 8; k++)
        issue(alu(0, 8, 8'h00, 1, src(40 + (k % 2), 0, 8, 8, 1, 2), 21'd0, 21'd0, dst(19 + 8 * (k + 1), 2, 1, 2)));
      for (int k = 0; k < pipe_count - 9; k++) issue(alu(1, 8, 8'h00, 1, whole(101), 21'd0, 21'd0, full(100)));
      issue(alu(0, 16, 8'h01, 2, whole(10), scalar(10, 0, 4), 21'd0, full(10)));
      while (pipe_granted > 0) step(1);
      sent = pipe_results;
      while (pipe_results == sent) step(1);
      hold_credits = 1'b0;
      wait_idle();
      instruction = sb.last_instruction;
      bench_checks++;
      if (instruction.last_pass_cycle - instruction.first_pass_cycle < 4)
        fail($sformatf("self-overwrite case: passes %0d cycles apart, the bank stall did not happen",
                       instruction.last_pass_cycle - instruction.first_pass_cycle));
      $display("review: self-overwrite passes %0d cycles apart",
               instruction.last_pass_cycle - instruction.first_pass_cycle);
      issue(send_word(0, 10, 32'h10101010));
      wait_idle();
      pipe_latency = 3;
    endtask

    // Partial writes to one bank exhaust the result credits while operand credits stop issue
    task review_credit_exhaustion();
      min_result_credits = RESULT_CREDITS;
      pipe_latency = 1;
      for (int k = 0; k < 32; k++)
        issue(alu(k % 2, 8, 8'h40 | 8'(k), 1, src(40 + 8 * (k % 3), 1, 8, 8, 1, 1), 21'd0, 21'd0,
                  dst(5 + 8 * (k % 6), 1, 2, 1)));
      step(24);
      hold_credits = 1'b1;
      step(30);
      hold_credits = 1'b0;
      for (int k = 0; k < 6; k++) issue(alu(k % 2, 8, 8'h01, 2, whole(5 + 8 * k), whole(13), 21'd0, full(62)));
      wait_idle();
      expect_true(min_result_credits == 0, "partial writes never used up the result credits");
      pipe_latency = 3;
    endtask

    // Leave the EU with exactly the given number of operand credits, the rest held back by the pipe
    task keep_credits(int left);
      wait_idle();
      hold_credits = 1'b1;
      for (int k = 0; k < pipe_count - left; k++) issue(alu(1, 8, 8'h00, 1, whole(100), 21'd0, 21'd0, full(101)));
      while (pipe_granted > left || dispatch_queue.size() > 0) step(1);
      step(8);
    endtask

    // A return that lands between two passes of one instruction is seen by the later passes only
    // The credits come back at several offsets from the return, so the later passes meet it outstanding.
    task review_return_between_passes();
      grf_instruction reader;
      for (int target = 9; target <= 10; target++)
        for (int delay = 0; delay < 5; delay++) begin
          write_pair(0, 8, {random_register(), random_register()});
          write_pair(0, 10, {random_register(), random_register()});
          keep_credits(1);
          issue(alu(0, 32, 8'h00, 1, whole(8), 21'd0, 21'd0, full(68)));
          step(2);
          reader = sb.last_instruction;
          while (reader.passes_seen < 1) step(1);
          step(4);
          expect_true(reader.passes_seen == 1, "reader went on without an operand credit");
          write_pair(0, target, {random_register(), random_register()}, 1);
          step(delay);
          hold_credits = 1'b0;
          wait_idle();
        end
    endtask

    // Returns at every offset from the dispatch of a reader that waits for an operand credit, with the tagged
    // source in each slot
    task review_return_sweep();
      set_enables(2'b11);
      write_pair(0, 40, {random_register(), random_register()});
      write_pair(0, 42, {random_register(), random_register()});
      for (int slot = 0; slot < 3; slot++)
        for (int offset = 0; offset < 6; offset++) begin
          logic [20:0] region[3];
          write_pair(0, 10, {uniform_register(32'h0b0b0b0b), uniform_register(32'h0a0a0a0a)});
          keep_credits(0);
          region[0] = whole(40);
          region[1] = whole(41);
          region[2] = whole(42);
          region[slot] = (offset % 2 == 0) ? src(10, 4, 1, 8, 0, 4) : src(10, 0, 0, 8, 1, 4);
          issue(alu(0, 8, 8'h02, 3, region[0], region[1], region[2], full(20)));
          step(offset);
          write_pair(0, 10, {random_register(), random_register()}, 1);
          step(slot == 1 ? 12 : offset % 3);
          hold_credits = 1'b0;
          wait_idle();
        end
    endtask

    // Writes to the same register numbers in other threads leave a tagged source uniform. The other thread's
    // write becomes outstanding just ahead of the reader, or as it decodes.
    task review_other_threads();
      grf_instruction reader;
      set_enables(2'b10);
      for (int slot = 0; slot < 3; slot++)
        for (int offset = 0; offset < 4; offset++) begin
          int other;
          other = 1 + (slot + offset) % 3;
          write_pair(0, 10, {uniform_register(32'h0b0b0b0b), uniform_register(32'h0a0a0a0a)});
          write_pair(0, 12, {random_register(), uniform_register(32'h0c0c0c0c)});
          wait_idle();
          pipe_latency = 6;
          if (offset < 2) begin
            issue(alu(other, 8, 8'h01, 2, whole(20), whole(21), 21'd0, dst(10 + slot, 2, 1, 2)));
            if (offset == 1) issue(alu(other, 16, 8'h01, 2, whole(22), whole(24), 21'd0, dst(10 + slot, 4, 1, 4)));
          end
          issue(alu(0, 8, 8'h03, 3, src(10, 0, 0, 8, 1, 4), src(11, 4, 1, 8, 0, 4), src(12, 8, 0, 1, 0, 4), full(30)),
                1);
          if (offset >= 2) begin
            step(offset - 2);
            write_pair(other, 10 + slot, {random_register(), random_register()});
          end
          wait_idle();
          reader = sb.last_instruction;
          expect_true(reader.collapsed, "writes in other threads stopped a tagged collapse");
        end
      pipe_latency = 3;
      set_enables(2'b11);
    endtask

    // Several readers and writers wait for operand credits while returns land among them, then issue while the
    // returns may still be outstanding
    task review_returns_held();
      for (int round = 0; round < 24; round++) begin
        int base;
        int thread;
        base = 8 * $urandom_range(14, 0) + $urandom_range(7, 0);
        thread = round % THREADS;
        keep_credits(0);
        for (int k = 0; k < 4; k++) begin
          int lanes;
          lanes = 8 << $urandom_range(2, 0);
          if (k == 1)
            issue(alu(thread, lanes, 8'h41, 2, whole(base + 1), scalar(base + 2, 3, 2), 21'd0,
                      dst(base + $urandom_range(3, 0), 6, 1, 2)));
          else
            issue(alu(thread, lanes, 8'h03, 3, src(base + $urandom_range(1, 0), 4 * $urandom_range(3, 0), 8, 8, 1, 4),
                      whole(base + 2), scalar(base + 3, $urandom_range(31, 0), 4), full(base + 8 + k)));
        end
        step(2 + $urandom_range(3, 0));
        write_pair(thread, base + $urandom_range(3, 0), {random_register(), random_register()}, 1);
        if (round % 2 == 1) write_pair(thread, base + 2, {random_register(), random_register()}, 1);
        step($urandom_range(4, 0));
        hold_credits = 1'b0;
        wait_idle();
      end
    endtask

    // Reads and sends right behind writes, in every source slot and both halves of the window, over every
    // register address bit
    task review_hazards();
      for (int bit_index = 0; bit_index < 8; bit_index++)
        for (int writer = 0; writer < 3; writer++)
          for (int slot = 0; slot < 4; slot++)
            for (int half = 0; half < 2; half++) begin
              logic [20:0] region[3];
              int thread;
              int register_number;
              thread = (bit_index + writer + slot + half) % THREADS;
              register_number = (bit_index < 7) ? ((1 << bit_index) | 1) % 124 + 2 : 126;
              if (half == 1 && register_number == 2) register_number = 3;
              region[0] = whole((register_number + 40) % 128);
              region[1] = scalar((register_number + 81) % 128, 5, 2);
              region[2] = whole((register_number + 60) % 128);
              if (slot < 3) region[slot] = half ? src(register_number - 1, 16, 8, 8, 1, 4) : whole(register_number);
              pipe_latency = 1 + 5 * half;
              wait_idle();
              case (writer)
                0: issue(alu(thread, 8, 8'h01, 2, whole(register_number + 1), whole(register_number - 2), 21'd0,
                             full(register_number)));
                1: issue(alu(thread, 8, 8'h41, 2, whole(register_number + 1), whole(register_number - 2), 21'd0,
                             dst(register_number, 2, 1, 2)));
                default: write_pair(thread, register_number, {random_register(), random_register()});
              endcase
              if (slot < 3)
                issue(alu(thread, 8, 8'h03, 3, region[0], region[1], region[2], full((register_number + 20) % 128)));
              else
                issue(send_word(thread, register_number - half, $urandom()));
              wait_idle();
            end
      pipe_latency = 3;
    endtask

    // A reader right behind a write to its tagged register, over every register address bit and source slot
    task review_stale_tag_sweep();
      set_enables(2'b11);
      for (int bit_index = 0; bit_index < 7; bit_index++)
        for (int slot = 0; slot < 3; slot++) begin
          logic [20:0] region[3];
          int register_number;
          int thread;
          register_number = ((1 << bit_index) | 2) % 120 + 2;
          thread = (bit_index + slot) % THREADS;
          write_pair(thread, register_number, {random_register(), uniform_register($urandom())});
          wait_idle();
          region[0] = whole((register_number + 41) % 128);
          region[1] = whole((register_number + 42) % 128);
          region[2] = whole((register_number + 43) % 128);
          region[slot] = (slot == 1) ? src(register_number, 8, 1, 8, 0, 4) : src(register_number, 0, 0, 8, 1, 4);
          issue(alu(thread, 8, 8'h01, 2, whole((register_number + 50) % 128), whole((register_number + 51) % 128),
                    21'd0, full(register_number)));
          issue(alu(thread, 8, 8'h03, 3, region[0], region[1], region[2], full((register_number + 70) % 128)));
          wait_idle();
        end
    endtask

    // A result and a return to one register commit in arrival order, and a partial result merges into a
    // return that came first
    task review_result_return_order();
      for (int delay = 0; delay < 5; delay++)
        for (int partial = 0; partial < 2; partial++) begin
          int sent;
          write_pair(0, 70, {random_register(), random_register()});
          wait_idle();

          // Result first: the return is accepted when the result has reached the EU, or a little later
          pipe_latency = 2;
          sent = pipe_results;
          issue(alu(0, 8, partial ? 8'h41 : 8'h01, 2, whole(72), whole(73), 21'd0,
                    partial ? dst(70, 2, 1, 2) : full(70)));
          while (pipe_results == sent) step(1);
          step(delay);
          write_pair(0, 70, {random_register(), random_register()});
          wait_idle();

          // Return first: accepted after the writer's issue and before its result, which then merges into it
          hold_results = 1'b1;
          issue(alu(0, 8, partial ? 8'h41 : 8'h01, 2, whole(74), whole(75), 21'd0,
                    partial ? dst(71, 6, 1, 2) : full(71)));
          step(3 + delay % 2);
          write_pair(0, 70, {random_register(), random_register()}, 1);
          step(6 + delay);
          hold_results = 1'b0;
          wait_idle();
          issue(send_word(0, 70, 32'h70707070));
          wait_idle();
        end
      pipe_latency = 3;
    endtask

    // Fill the outstanding-write records with writes over two registers, then read every second register
    task review_records();
      wait_idle();
      hold_results = 1'b1;
      for (int k = 0; k < 40; k++)
        issue(alu(k % 4, 8, 8'h00, 1, whole(2), 21'd0, 21'd0, full(64 + k)));
      step(60);
      hold_results = 1'b0;
      wait_idle();
      hold_results = 1'b1;
      for (int k = 0; k < 40; k++)
        issue(alu(k % 4, (k % 3 == 2) ? 32 : 8, 8'h01, (k % 3 == 2) ? 1 : 2, (k % 3 == 2) ? scalar(2, 4, 4) : whole(2),
                  whole(3), 21'd0, dst(8 + 3 * (k / 4), 16, 1, 4)));
      step(60);
      for (int k = 0; k < 40; k++)
        issue(alu(k % 4, 8, 8'h00, 1, whole(9 + 3 * (k / 4)), 21'd0, 21'd0, full(120 + k % 8)));
      step(20);
      hold_results = 1'b0;
      wait_idle();
    endtask

    // Source-less SIMD8 writers in thread 1 to r19, r27 and on, all in bank 3. Partial ones are read-modify-writes,
    // which hold the bank for two cycles each.
    task bank_three_stream(int count, bit partial);
      for (int k = 0; k < count; k++)
        issue(alu(1, 8, 8'h07 | 8'((k % 8) << 3), 0, 21'd0, 21'd0, 21'd0,
                  partial ? dst(19 + 8 * k, 2, 1, 2) : full(19 + 8 * k)));
    endtask

    // Withheld results start to drain into bank 3 once every writer has issued
    task release_stream(int baseline, int passes, int delay);
      while (pipe_passes - baseline < passes) step(1);
      step(2);
      hold_results = 1'b0;
      step(delay);
    endtask

    // A send of each returned pair as soon as its ret_credit pulse is seen
    int credited_pairs;
    int credit_pulses_seen;

    task step_and_collect(int count);
      step(1);
      while (ret_pulses > credit_pulses_seen && credited_pairs < count) begin
        issue(send_word(0, 2 + 8 * credited_pairs, 32'h5e000000 | 32'(credited_pairs)));
        credit_pulses_seen++;
        credited_pairs++;
      end
    endtask

    // Returns wait behind writes to the bank of their second register. A read of the first register, dispatched
    // with each return or a cycle after it, must wait for the return's write, and a send dispatched at each
    // ret_credit pulse must see the returned pair. The third and fourth returns go out as soon as a credit comes back.
    task review_return_outstanding();
      set_enables(2'b11);
      for (int round = 0; round < 16; round++) begin
        int count;
        int sent;
        int baseline;
        int waited;
        count = 1 + round % 4;
        for (int k = 0; k < 4; k++) write_pair(0, 2 + 8 * k, {random_register(), random_register()});
        wait_idle();
        hold_results = 1'b1;
        baseline = pipe_passes;
        bank_three_stream(12, (round / 2) % 2 == 0);
        release_stream(baseline, 12, round / 4);

        sent = 0;
        credited_pairs = 0;
        credit_pulses_seen = ret_pulses;
        waited = 0;
        while (credited_pairs < count && waited < 400) begin
          if (sent < count && return_queue.size() == 0 && ret_credits > 0) begin
            write_pair(0, 2 + 8 * sent, {random_register(), random_register()});
            if (round % 2 == 1) step_and_collect(count);
            issue(alu(0, 8, 8'h00, 1, whole(2 + 8 * sent), 21'd0, 21'd0, full(44 + sent)));
            sent++;
          end
          step_and_collect(count);
          waited++;
        end
        expect_true(credited_pairs == count,
                    $sformatf("%0d of %0d returns behind bank-3 writes credited", credited_pairs, count));
        wait_idle();
      end
    endtask

    // Readers with tagged sources wait for operand credits, at issue and in decode, while returns into the tagged
    // registers are accepted into either return entry and held behind writes to bank 3. The decoded tag flags
    // must be cleared, and the readers must wait for the returns' writes.
    task review_return_flags();
      for (int round = 0; round < 24; round++) begin
        grf_instruction instruction;
        int baseline;
        int first;
        int fillers;
        set_enables(2'b10);
        write_pair(0, 2, {uniform_register($urandom()), uniform_register($urandom())});
        write_pair(0, 10, {uniform_register($urandom()), uniform_register($urandom())});
        if ((round / 6) % 2 == 1) write_pair(0, 60, {random_register(), random_register()});
        wait_idle();

        // Nothing outstanding: both tagged reads collapse
        issue_alone(alu(0, 8, 8'h00, 1, src(2, 0, 0, 8, 1, 4), 21'd0, 21'd0, full(46)), instruction);
        expect_true(instruction.collapsed, "r2<0;8,1> not collapsed with its tag set and nothing outstanding");
        issue_alone(alu(0, 8, 8'h00, 1, src(11, 8, 0, 1, 0, 4), 21'd0, 21'd0, full(46)), instruction);
        expect_true(instruction.collapsed, "r11.8<0;1,0> not collapsed with its tag set and nothing outstanding");

        // Writes to bank 3 wait in the pipe, and fillers use up the operand credits
        hold_results = 1'b1;
        baseline = pipe_passes;
        bank_three_stream(10, 1);
        while (pipe_passes - baseline < 10) step(1);
        hold_credits = 1'b1;
        step(4);
        fillers = pipe_granted;
        for (int k = 0; k < fillers; k++) issue(alu(1, 8, 8'h00, 1, whole(100), 21'd0, 21'd0, full(101)));
        while (pipe_granted > 0 || dispatch_queue.size() > 0) step(1);
        issue(alu(0, 8, 8'h00, 1, src(2, 0, 0, 8, 1, 4), 21'd0, 21'd0, full(44)));
        issue(alu(0, 8, 8'h03, 3, src(10, 4, 1, 8, 0, 4), src(11, 8, 0, 1, 0, 4), src(2, 12, 0, 1, 0, 4), full(45)));
        step(6);

        // Returns are accepted while the readers wait, and the credits come back while bank 3 still holds them
        hold_results = 1'b0;
        step(2 + round % 6);
        first = (round / 12 == 0) ? 2 : 10;
        write_pair(0, first, {random_register(), random_register()}, 1);
        if (round % 2 == 0) write_pair(0, 12 - first, {random_register(), random_register()}, 1);
        step(4);
        hold_credits = 1'b0;
        wait_idle();
      end
      set_enables(2'b11);
    endtask

    // A whole-register write right behind a partial write of the same register commits after the merge
    task review_whole_after_partial();
      for (int round = 0; round < 4; round++) begin
        grf_instruction instruction;
        set_enables(round < 2 ? 2'b11 : 2'b00);
        write_pair(0, 20, {random_register(), random_register()});
        wait_idle();
        if (round % 2 == 1) hold_results = 1'b1;
        issue(alu(0, 8, 8'h0f, 0, 21'd0, 21'd0, 21'd0, dst(20, 0, 2, 4)));
        issue(alu(0, 8, 8'h17, 0, 21'd0, 21'd0, 21'd0, full(20)));
        issue(alu(0, 8, 8'h00, 1, whole(20), 21'd0, 21'd0, full(21)));
        if (round % 2 == 1) begin
          step(20);
          hold_results = 1'b0;
        end
        wait_idle();
        set_enables(2'b10);
        issue_alone(alu(0, 8, 8'h00, 1, whole(20), 21'd0, 21'd0, full(22)), instruction);
        expect_true(instruction.collapsed, "r20 not collapsed by tag after a whole write behind a partial one");
      end
      set_enables(2'b11);
    endtask

    // Whole-register writes need one bank cycle each, so writeback commits one a cycle: result credits come back one
    // a cycle for SIMD8 writes into one bank, and one every two cycles for collapsed SIMD16 writes into banks 4 and 5
    task write_rate(bit collapsed, int count);
      longint span;
      int cycles_each;
      string kind;
      kind = collapsed ? "collapsed SIMD16" : "SIMD8";
      wait_idle();
      res_credit_first = -1;
      res_credit_count = 0;
      cycles_each = collapsed ? 2 : 1;
      for (int k = 0; k < count; k++)
        if (collapsed) issue(alu(k % 2, 16, 8'h07 | 8'((k % 8) << 3), 0, 21'd0, 21'd0, 21'd0, full(4 + 8 * (k / 2))));
        else issue(alu(k % 4, 8, 8'h00, 1, whole(8 * (k % 4)), 21'd0, 21'd0, full(4 + 8 * (k / 4))));
      wait_idle();
      span = res_credit_last - res_credit_first + 1;
      expect_true(res_credit_count == count, $sformatf("%0d result credits for %0d results", res_credit_count, count));
      expect_true(span <= cycles_each * count + 8,
                  $sformatf("%0d %s whole-register results took %0d cycles of result credits, over %0d", count, kind,
                            span, cycles_each * count + 8));
      $display("review: %0d %s whole-register results, result credits over %0d cycles", count, kind, span);
    endtask

    task review_write_rate();
      set_enables(2'b00);
      write_rate(0, 64);
      set_enables(2'b01);
      write_rate(1, 32);
      set_enables(2'b11);
    endtask

    // Results withheld while operand credits flow: issue stops once the outstanding-write records run out, no pass
    // is lost or repeated, and everything completes once the results flow again
    task review_records_full();
      int baseline;
      int expected;
      int stalled;
      int still;
      int next[4] = '{40, 40, 40, 40};
      set_enables(2'b00);
      wait_idle();
      pipe_capacity = 96;
      hold_results = 1'b1;
      baseline = pipe_passes;
      expected = 0;
      for (int k = 0; k < 48; k++) begin
        int thread;
        int lanes;
        logic [15:0] destination;
        thread = k % 4;
        lanes = (k % 5 == 2) ? 32 : 8;
        if (lanes == 8 && k % 3 == 1) begin
          destination = dst(next[thread], 16, 1, 4);
          next[thread] += 2;
        end else begin
          destination = full(next[thread]);
          next[thread] += lanes / 8;
        end
        issue(alu(thread, lanes, 8'h01, 2, whole(2 * (k % 7)), scalar(16 + k % 8, 4 * (k % 8), 4), 21'd0,
                  destination));
        expected += lanes / 8;
      end
      issue(alu(0, 8, 8'h00, 1, whole(40), 21'd0, 21'd0, full(30)));
      expected++;
      stalled = 0;
      still = 0;
      while (still < 40) begin
        step(1);
        if (pipe_passes - baseline == stalled) still++;
        else still = 0;
        stalled = pipe_passes - baseline;
      end
      $display("review: with results withheld, issue stopped after %0d of %0d passes", stalled, expected);
      hold_results = 1'b0;
      wait_idle();
      expect_true(pipe_passes - baseline == expected,
                  $sformatf("%0d passes for %0d expected with records exhausted", pipe_passes - baseline, expected));
      pipe_capacity = 24;
      set_enables(2'b11);
    endtask

    // A return to banks 0 and 1 arrives while whole-register results stream into bank 0, one a cycle. Once it has
    // waited, the results must let it through, so ret_credit comes within seven edges of the edge that sampled it.
    task review_return_behind_results();
      longint first_dispatch;
      int baseline;
      int waited;
      start(15, 4'h0);
      set_enables(2'b11);
      write_pair(0, 1, {random_register(), random_register()});
      wait_idle();
      pipe_latency = 1;
      first_dispatch = cycle + 1;
      for (int k = 0; k < 2000; k++) issue(alu(0, 8, 8'h01, 2, whole(1), whole(2), 21'd0, full(8 + 8 * (k % 10))));
      while (cycle < first_dispatch + 99) step(1);
      baseline = returns_credited;
      write_pair(1, 32, {random_register(), random_register()});
      waited = 0;
      while (returns_credited == baseline && waited < 4000) begin
        step(1);
        waited++;
      end
      expect_true(returns_credited > baseline, "return behind the bank-0 results never credited");
      expect_true(dispatch_queue.size() > 0, "result stream over before the return was credited");
      expect_true(return_wait_last <= return_bound_alone,
                  $sformatf("return behind the bank-0 results credited %0d edges after its sampling edge, over %0d",
                            return_wait_last, return_bound_alone));
      $display("review: return in cycle %0d behind the bank-0 results, ret_credit in cycle %0d, %0d edges after",
               cycle - first_dispatch - return_wait_last - 2, cycle - first_dispatch - 1, return_wait_last);
      wait_idle(6000);
      issue(send_word(1, 32, 32'h32323232));
      issue(send_word(0, 80, 32'h80808080));
      wait_idle();
      pipe_latency = 3;
    endtask

    task test_review();
      review_return_behind_results();
      start(12, 4'hf);
      set_enables(2'b11);
      review_latency();
      review_stale_tag(2'b11);
      review_stale_tag(2'b00);
      review_two_registers();
      review_partial_writes(0);
      review_partial_writes(1);
      review_narrow_scalars(2'b11);
      review_narrow_scalars(2'b00);
      review_narrow_scalars(2'b10);
      review_crossing();
      review_self_overwrite();
      review_credit_exhaustion();
      review_return_between_passes();
      review_return_sweep();
      review_other_threads();
      review_returns_held();
      review_hazards();
      review_stale_tag_sweep();
      review_result_return_order();
      review_records();
      review_return_outstanding();
      review_return_flags();
      review_whole_after_partial();
      review_write_rate();
      review_records_full();
      read_back(4'hf);
    endtask

    // RESET
    // Transfers in the last reset cycle are dropped; in the first cycle after it a dispatch and a return are taken,
    // while results and operand credits are dropped until the link rises.
    task reset_with_injections(int length, bit race);
      longint edge_zero;
      flush_queues();
      hold_operands = 1'b0;
      hold_credits = 1'b0;
      hold_results = 1'b0;
      reset_request = 1;
      step(length);

      // Last cycle in reset: everything is dropped
      disp_inject = 1'b1;
      disp_inject_taken = 0;
      disp_inject_data = alu(0, 8, 8'h01, 2, whole(96), whole(97), 21'd0, full(98));
      ret_inject = 1'b1;
      ret_inject_taken = 0;
      ret_inject_thread = 2'd0;
      ret_inject_reg = 7'd96;
      ret_inject_data = {random_register(), random_register()};
      res_inject = 1'b1;
      res_inject_data = random_register();
      res_inject_info = {8'hff, 1'b0, 1'b0, 2'd0, 2'd0, full(99), 2'd0};
      credit_inject = 1'b1;
      gnt_inject = 1'b1;
      step(1);

      // First cycle after reset: the dispatch and the return are taken, the result and the credit are not
      reset_request = 0;
      gnt_inject = 1'b0;
      disp_inject_taken = 1;
      ret_inject_taken = 1;
      ret_inject_data = {random_register(), random_register()};
      edge_zero = cycle + 2;
      step(1);
      disp_inject = 1'b0;
      ret_inject = 1'b0;
      res_inject = 1'b0;
      credit_inject = 1'b0;
      disp_inject_taken = 0;
      ret_inject_taken = 0;

      // A result and a credit sampled at the edge on which the link rises are dropped
      if (race) begin
        while (cycle < edge_zero + link_delay - 2) step(1);
        res_inject = 1'b1;
        credit_inject = 1'b1;
        step(1);
        res_inject = 1'b0;
        credit_inject = 1'b0;
      end
      wait_link();
    endtask

    // After the link rises the EU must hold exactly the pipe's count of operand credits. With extra set, one
    // more credit pulse than the count arrives first, which a full counter drops.
    task check_operand_credits(bit extra = 0);
      int baseline;
      wait_idle(4000, 0);
      expect_true(pipe_granted == pipe_count,
                  $sformatf("EU holds %0d operand credits at idle, the pipe gave %0d", pipe_granted, pipe_count));
      if (extra) begin
        credit_inject = 1'b1;
        step(1);
        credit_inject = 1'b0;
        step(2);
      end
      hold_credits = 1'b1;
      baseline = pipe_passes;
      for (int k = 0; k < pipe_count + 3; k++) issue(alu(1, 8, 8'h00, 1, whole(64), 21'd0, 21'd0, full(65)));
      step(60);
      expect_true(pipe_passes - baseline == pipe_count,
                  $sformatf("EU issued %0d passes on %0d operand credits", pipe_passes - baseline, pipe_count));
      hold_credits = 1'b0;
      wait_idle();
    endtask

    task test_reset();
      start(8);
      set_enables(2'b11);
      write_pair(3, 50, {uniform_register(32'h50505050), uniform_register(32'h51515151)});
      wait_idle();

      // Reset in mid-traffic, twice, then with the link race
      for (int round = 0; round < 3; round++) begin
        traffic(300 + 97 * round);
        reset_with_injections(3 + round, round == 2);
        check_operand_credits();
        for (int index = 0; index < THREADS * REGISTERS / 2; index++)
          if (index != 48 && index != 3 * 64 + 25)
            write_pair(index / 64, 2 * (index % 64), {mixed_register(), mixed_register()});
        wait_idle(4000, 0);
      end

      // A core reset clears the tags: r50 of thread 3 was tagged before and not written since
      begin
        grf_instruction instruction;
        issue_alone(alu(3, 8, 8'h00, 1, whole(50), 21'd0, 21'd0, full(52)), instruction);
        expect_true(!instruction.collapsed, "tag survived a core reset");
      end
      traffic(600);
      wait_idle(6000);
      read_back(4'hf);

      // Resets while credits are due every cycle: each credit output must be 0 from the first reset edge on
      for (int offset = 0; offset < 4; offset++) begin
        int sent;
        pipe_latency = 1;
        for (int k = 0; k < 24; k++)
          issue(alu(k % 3, 8, 8'h00, 1, whole(8 * (k % 4) + 1), 21'd0, 21'd0, full(8 * k % 128 + 6)));
        for (int k = 0; k < 8; k++) write_pair(3, 2 * k + 100, {random_register(), random_register()});
        sent = pipe_results;
        while (pipe_results - sent < 6 + offset) step(1);
        reset_with_injections(2, 0);
        pipe_latency = 3;
        check_operand_credits();
      end
      wait_idle();
      expect_true(resets >= 7, "fewer resets than planned");
    endtask

    // CREDITS
    task test_credits();
      int baseline;
      start(4, 4'h3);
      set_enables(2'b11);

      // Dispatch credits at zero: with issue stopped the EU takes its eight queue entries, decode and issue
      hold_credits = 1'b1;
      for (int k = 0; k < pipe_count; k++) issue(alu(0, 8, 8'h00, 1, whole(2), 21'd0, 21'd0, full(3)));
      while (pipe_granted > 0) step(1);
      step(10);
      baseline = dispatched;
      for (int k = 0; k < 14; k++) issue(alu(0, 8, 8'h01, 2, whole(8), whole(17), 21'd0, full(34)));
      step(40);
      // Eight queue entries and decode at least; the issue register may also hold one
      expect_true(dispatched - baseline == 9 || dispatched - baseline == 10,
                  $sformatf("EU took %0d instructions with issue stopped, expected 9 or 10", dispatched - baseline));
      $display("credits: %0d instructions taken with issue stopped", dispatched - baseline);
      expect_true(disp_credits == 0, "dispatch credits not at zero with issue stopped");
      hold_credits = 1'b0;
      wait_idle();
      expect_true(disp_credits == DISPATCH_CREDITS, "dispatch credits not back to full");

      // Return credits at zero, with result writes ahead of the returns in the same banks
      min_ret_credits = RETURN_CREDITS;
      pipe_latency = 1;
      for (int k = 0; k < 8; k++) begin
        issue(alu(1, 8, 8'h41, 2, src(40, 1, 8, 8, 1, 1), whole(41), 21'd0, dst(8 * k + 4, 3, 1, 1)));
        write_pair(0, 8 * ((k + 3) % 8) + 4, {random_register(), random_register()});
      end
      for (int k = 0; k < 6; k++) write_pair(0, 20 + 2 * k, {random_register(), random_register()});
      wait_idle();
      expect_true(min_ret_credits == 0, "return credits never reached zero");
      pipe_latency = 3;

      // Result credits at zero and back to full
      min_result_credits = RESULT_CREDITS;
      hold_results = 1'b1;
      for (int k = 0; k < 20; k++)
        issue(alu(0, 16, 8'h03, 2, whole(2 * k), scalar(41, k, 1), 21'd0, dst(80 + 8 * (k % 4), 1, 1, 2)));
      step(80);
      hold_results = 1'b0;
      wait_idle();
      expect_true(min_result_credits == 0, "result credits never reached zero");

      // Sends against grant delays, with the send buffer full
      for (int delay = 0; delay < 5; delay++) begin
        grant_min = (delay == 4) ? 0 : (delay == 3 ? 20 : delay * 2);
        grant_max = (delay == 4) ? 12 : grant_min;
        for (int k = 0; k < 6; k++) begin
          issue(send_word(k % 2, 2 * $urandom_range(63, 0), $urandom()));
          if (k % 3 == 1) issue(alu(k % 2, 8, 8'h01, 2, whole(50), whole(52), 21'd0, full(54)));
        end
        wait_idle();
      end
      grant_min = 0;
      grant_max = 2;

      // Operand credits at full: fifteen after a link restart, and a sixteenth pulse dropped
      start(15, 4'h0);
      check_operand_credits(1);
      initialize(4'hf);
      traffic(1500, 90, 10, 10, 0, 20);
      wait_idle();
      read_back(4'h3);
    endtask

    // ENCODINGS
    bit seen_size[4];
    bit seen_vstride[8];
    bit seen_width[4];
    bit seen_hstride[4];
    bit seen_source_size[4];
    bit seen_dst_hstride[4];
    bit seen_dst_size[4];
    bit seen_offset[32];
    bit seen_sources[4];

    function void note_encoding(logic [127:0] word);
      if (word[I_KIND]) return;
      seen_size[word[I_SIZE +: 2]] = 1;
      seen_sources[word[I_SOURCES +: 2]] = 1;
      seen_dst_hstride[word[I_DST + D_HSTRIDE +: 2]] = 1;
      seen_dst_size[word[I_DST + D_SIZE +: 2]] = 1;
      for (int s = 0; s < int'(word[I_SOURCES +: 2]); s++) begin
        logic [20:0] region;
        region = word[I_SRC0 + s * SRC_BITS +: SRC_BITS];
        seen_vstride[region[R_VSTRIDE +: 3]] = 1;
        seen_width[region[R_WIDTH +: 2]] = 1;
        seen_hstride[region[R_HSTRIDE +: 2]] = 1;
        seen_source_size[region[R_SIZE +: 2]] = 1;
        seen_offset[region[R_OFFSET +: 5]] = 1;
      end
    endfunction

    task encoding(logic [127:0] word, bit alone = 1);
      grf_instruction instruction;
      note_encoding(word);
      if (alone) issue_alone(word, instruction);
      else issue(word);
    endtask

    task test_encodings();
      logic [127:0] word;
      int mismatches;
      mismatches = check_tag_rule();
      expect_true(mismatches == 0, $sformatf("closed-form tag rule disagrees with the element rule in %0d regions",
                                             mismatches));
      start(12);
      set_enables(2'b11);

      // Region wrap past register 127
      encoding(alu(0, 8, 8'h00, 1, src(127, 16, 8, 8, 1, 4), 21'd0, 21'd0, full(20)));
      encoding(alu(0, 32, 8'h01, 2, src(126, 0, 8, 8, 1, 4), src(127, 31, 1, 8, 0, 1), 21'd0, full(20)));
      encoding(alu(0, 16, 8'h00, 1, whole(30), 21'd0, 21'd0, full(127)));
      encoding(alu(0, 32, 8'h00, 1, src(100, 3, 64, 1, 0, 1), 21'd0, 21'd0, dst(127, 30, 4, 4)));

      // Window wrap modulo 64 on sources and destinations
      encoding(alu(1, 8, 8'h00, 1, src(20, 0, 8, 8, 4, 4), 21'd0, 21'd0, full(40)));
      encoding(alu(1, 16, 8'h00, 1, src(20, 12, 32, 1, 0, 4), 21'd0, 21'd0, full(40)));
      encoding(alu(1, 32, 8'h05, 3, src(20, 31, 64, 2, 4, 4), src(22, 30, 16, 4, 2, 2), src(24, 17, 2, 8, 4, 1),
                   dst(44, 29, 4, 4)));
      encoding(alu(1, 8, 8'h00, 1, whole(21), 21'd0, 21'd0, dst(46, 0, 4, 4)));
      encoding(alu(1, 8, 8'hc0, 1, whole(21), 21'd0, 21'd0, dst(46, 8, 4, 4)));
      encoding(alu(1, 16, 8'h40, 1, whole(21), 21'd0, 21'd0, dst(48, 31, 2, 4)));

      // Byte offsets near 31 and every element size code
      for (int offset = 24; offset < 32; offset++)
        for (int size_field = 0; size_field < 4; size_field++) begin
          logic [20:0] region;
          region = src(30, offset, 8, 8, 1, 1);
          region[R_SIZE +: 2] = 2'(size_field);
          encoding(alu(2, 8, 8'h00, 1, region, 21'd0, 21'd0, dst(50, offset, 1, element_size(2'(size_field)))),
                   offset % 2 == 0);
        end

      // Every vertical stride code, width and horizontal stride
      for (int v = 0; v < 8; v++)
        for (int w = 0; w < 4; w++) begin
          logic [20:0] region;
          region = src(60, 4 * v, 8, 8, 1, 4);
          region[R_VSTRIDE +: 3] = 3'(v);
          region[R_WIDTH +: 2] = 2'(w);
          region[R_HSTRIDE +: 2] = 2'((v + w) % 4);
          encoding(alu(2, 16, 8'h01, 2, region, scalar(62, v, 2), 21'd0, full(64)), 0);
        end

      // Execution size 3, sources beyond the count, reserved bits, odd destination codes
      word = alu(3, 32, 8'h03, 1, whole(70), random_source(3), random_source(3), full(72));
      word[I_SIZE +: 2] = 2'd3;
      word[5] = 1'b1;
      word[95] = 1'b1;
      word[127:96] = $urandom();
      encoding(word);
      word = alu(3, 8, 8'h07, 0, random_source(3), random_source(3), random_source(3), dst(74, 5, 1, 1));
      word[I_DST + D_HSTRIDE +: 2] = 2'd0;
      word[I_DST + D_SIZE +: 2] = 2'd3;
      encoding(word);
      set_enables(2'b00);
      encoding(alu(3, 32, 8'h07, 0, random_source(3), random_source(3), random_source(3), full(76)));
      set_enables(2'b11);
      word = {$urandom(), $urandom(), $urandom(), $urandom()};
      word[I_KIND] = 1'b1;
      encoding(word);
      wait_idle();

      // Random words, every field random
      for (int k = 0; k < 400; k++) begin
        word = {$urandom(), $urandom(), $urandom(), $urandom()};
        if (k % 8 != 0) word[I_KIND] = 1'b0;
        if (k == 200) set_enables(2'b00);
        if (k == 300) set_enables(2'b01);
        encoding(word, 0);
        if (k % 50 == 49) wait_idle();
      end
      wait_idle();
      set_enables(2'b11);
      read_back(4'hf);

      foreach (seen_size[k]) expect_true(seen_size[k], $sformatf("execution size %0d never ran", k));
      foreach (seen_sources[k]) expect_true(seen_sources[k], $sformatf("source count %0d never ran", k));
      foreach (seen_vstride[k]) expect_true(seen_vstride[k], $sformatf("vertical stride code %0d never ran", k));
      foreach (seen_width[k]) expect_true(seen_width[k], $sformatf("width code %0d never ran", k));
      foreach (seen_hstride[k]) expect_true(seen_hstride[k], $sformatf("horizontal stride code %0d never ran", k));
      foreach (seen_source_size[k]) expect_true(seen_source_size[k], $sformatf("size code %0d never ran", k));
      foreach (seen_dst_hstride[k])
        expect_true(seen_dst_hstride[k], $sformatf("destination stride code %0d never ran", k));
      foreach (seen_dst_size[k]) expect_true(seen_dst_size[k], $sformatf("destination size code %0d never ran", k));
      foreach (seen_offset[k]) expect_true(seen_offset[k], $sformatf("byte offset %0d never ran", k));
    endtask

    // RUN
    task finish_run();
      int checks;
      int errors;
      int minimum;
      if (reset_faults > 0) fail($sformatf("%s, and %0d such cycles in all", reset_fault_first, reset_faults));
      if (pipe_link_faults > 0) fail($sformatf("%0d operand passes or result credits while res_link was low",
                                               pipe_link_faults));
      checks = bench_checks + (sb != null ? sb.checks : 0);
      errors = bench_errors + (sb != null ? sb.errors : 0);
      case (test_name)
        "workload": minimum = 8000;
        "random": minimum = 6000;
        "compress": minimum = 4000;
        "review": minimum = 8000;
        "reset": minimum = 2500;
        "credits": minimum = 2500;
        "encodings": minimum = 4000;
        default: minimum = 1;
      endcase
      $display("%s: %0d checks, %0d errors, %0d instructions, %0d passes, %0d sends, %0d returns, %0d cycles",
               test_name, checks, errors, sb != null ? sb.instructions : 0, sb != null ? sb.passes : 0,
               sb != null ? sb.sends : 0, returned, cycle);
      $display("%s: %0d returns credited, longest wait %0d edges alone and %0d behind another", test_name,
               returns_credited, return_wait_alone, return_wait_behind);
      if (errors == 0 && checks < minimum) $display("%s: fewer than %0d checks ran", test_name, minimum);
      if (errors == 0 && checks >= minimum) $display("BENCH PASS");
      else $display("BENCH FAIL");
      $finish;
    endtask

    task run();
      step(2);
      case (test_name)
        "workload": test_workload();
        "random": begin
          cycle_limit = 40000;
          test_random();
        end
        "compress": test_compress();
        "review": test_review();
        "reset": test_reset();
        "credits": test_credits();
        "encodings": test_encodings();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      sb.report_leftovers();
      finish_run();
    endtask

  endclass

  initial begin
    grf_eu_tests tests;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    void'($urandom(seed));
    sb = new("grf_eu");
    tests = new();
    tests.run();
  end

endmodule
