module grf_exec_pipe
  import grf_pkg::*;
  import grf_model_pkg::*;
(
  input  logic         clk,
  input  logic         checking,          // judge the EU's outputs
  // operands
  input  logic         opnd_valid,
  input  logic [255:0] opnd_data0,
  input  logic [255:0] opnd_data1,
  input  logic [255:0] opnd_data2,
  input  logic [33:0]  opnd_info,
  output logic         opnd_credit,
  // results
  output logic         res_valid,
  output logic [255:0] res_data,
  output logic [31:0]  res_info,
  input  logic         res_credit,
  input  logic         res_link,
  // test controls
  input  int           operand_credits,   // full count, taken when the link rises
  input  int           latency,
  input  int           capacity,          // results in execution or waiting
  input  logic         hold_operands,     // stop taking passes into execution
  input  logic         hold_credits,      // keep operand credits back
  input  logic         hold_results,      // keep results back
  output logic         idle,
  output int           result_credits,
  output int           operand_granted,
  output int           passes_taken,
  output int           results_sent,
  output int           link_faults        // passes or credits seen while the link is low
);

  typedef struct packed {
    logic [255:0] data;
    logic [31:0]  info;
    longint       ready;
  } result_t;

  result_t      results[$];
  logic [767:0] waiting_data[$];
  logic [33:0]  waiting_info[$];
  int           credits_owed;
  bit           link_seen;
  longint       now;

  initial begin
    opnd_credit = 1'b0;
    res_valid = 1'b0;
    res_data = '0;
    res_info = '0;
    result_credits = 0;
    operand_granted = 0;
    passes_taken = 0;
    results_sent = 0;
    link_faults = 0;
    credits_owed = 0;
    link_seen = 0;
    now = 0;
  end

  assign idle = (waiting_info.size() == 0) && (results.size() == 0);

  always @(posedge clk) begin
    now++;
    opnd_credit <= 1'b0;
    res_valid <= 1'b0;
    res_data <= '0;
    res_info <= '0;

    // LINK
    // The partner goes silent once it has seen the link low, and reloads on the rise. It also waits until the
    // bench has seen a reset act, because the outputs mean nothing before that.
    if (res_link !== 1'b1 || !checking) begin
      if (checking && (opnd_valid === 1'b1 || res_credit === 1'b1)) link_faults++;
      waiting_info.delete();
      waiting_data.delete();
      results.delete();
      credits_owed = 0;
      operand_granted = 0;
      result_credits = 0;
      link_seen = 0;
    end else begin
      if (!link_seen) begin
        link_seen = 1;
        credits_owed = operand_credits;
        result_credits = RESULT_CREDITS;
      end

      // OPERANDS IN
      if (opnd_valid === 1'b1) begin
        if (operand_granted == 0) $error("pipe: operand pass without a credit, info %h", opnd_info);
        else operand_granted--;
        waiting_data.push_back({opnd_data2, opnd_data1, opnd_data0});
        waiting_info.push_back(opnd_info);
        passes_taken++;
      end else if (checking && opnd_valid !== 1'b0) begin
        $error("pipe: opnd_valid unknown");
      end

      if (res_credit === 1'b1) begin
        result_credits++;
        if (result_credits > RESULT_CREDITS) $error("pipe: result credits over %0d", RESULT_CREDITS);
      end else if (checking && res_credit !== 1'b0) begin
        $error("pipe: res_credit unknown");
      end

      // EXECUTE
      if (!hold_operands && waiting_info.size() > 0 && results.size() < capacity) begin
        logic [767:0] data;
        logic [33:0] info;
        result_t entry;
        logic [7:0] mask;
        data = waiting_data.pop_front();
        info = waiting_info.pop_front();
        mask = result_mask(info[O_OPCODE +: 8], int'(info[O_PASS +: 2]));
        for (int lane = 0; lane < LANES; lane++)
          entry.data[32*lane +: 32] = mask[lane]
                                      ? lane_result(info[O_OPCODE +: 8], data[32*lane +: 32],
                                                    data[256 + 32*lane +: 32], data[512 + 32*lane +: 32])
                                      : $urandom();
        entry.info = {mask, 1'($urandom()), info[22:0]};
        entry.ready = now + longint'(latency);
        results.push_back(entry);
        credits_owed++;
      end

      // CREDITS OUT, ONE A CYCLE
      if (!hold_credits && credits_owed > 0) begin
        opnd_credit <= 1'b1;
        credits_owed--;
        operand_granted++;
      end

      // RESULTS OUT
      if (!hold_results && results.size() > 0 && results[0].ready <= now && result_credits > 0) begin
        result_t entry;
        entry = results.pop_front();
        res_valid <= 1'b1;
        res_data <= entry.data;
        res_info <= entry.info;
        result_credits--;
        results_sent++;
      end
    end
  end

endmodule
