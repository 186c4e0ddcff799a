// Issue stage that holds one decoded instruction and decides each cycle which sources it reads.
module grf_eu_issue
  import grf_pkg::*;
#(
  parameter int GATHER_UNITS = 2,
  parameter int RECORDS = 32
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        output_rst_n,   // reset pin, for the event strobes
  input  logic                        scan_en,

  // DECODE
  input  logic                        decode_valid,
  output logic                        decode_take,
  input  logic [1:0]                  decode_thread,
  input  logic [1:0]                  decode_exec_size,
  input  logic [1:0]                  decode_pass_last,
  input  logic                        decode_send,
  input  logic [1:0]                  decode_sources,
  input  logic [7:0]                  decode_opcode,
  input  logic [DST_BITS-1:0]         decode_destination,
  input  logic [31:0]                 decode_descriptor,
  input  logic                        decode_empty_collapse,
  input  logic [2:0][6:0]             decode_source_register,
  input  logic [2:0][1:0]             decode_size_log,
  input  logic [2:0][7:0][5:0]        decode_lane_pattern,
  input  logic [2:0]                  decode_replicated,
  input  logic [2:0]                  decode_tag_candidate,
  input  logic [2:0][11:0]            decode_start,
  input  logic [2:0][11:0]            decode_step,
  input  logic [2:0]                  decode_second,

  // OUTSTANDING WRITES
  output logic [1:0]                  query_thread,
  output logic [2:0][6:0]             query_base,
  input  logic [2:0][RECORDS+1:0]     query_first,
  input  logic [2:0][RECORDS+1:0]     query_above,
  input  logic [2:0]                  query_cover,
  input  logic [RECORDS+1:0]          blocking,
  input  logic [3:0]                  record_room,
  output logic                        record_activate,
  input  logic                        return_accept,
  input  logic [1:0]                  return_accept_thread,
  input  logic [6:0]                  return_accept_register,
  input  logic                        return_accept_entry,

  // WRITEBACK AND CREDITS
  input  logic [7:0]                  claimed,
  input  logic                        operand_credit,
  input  logic                        send_release,
  output logic                        release_valid,
  output logic [2:0]                  release_passes,

  // ADDRESS STAGE
  output logic [7:0]                  address_read,
  output logic [7:0][5:0]             address_word,
  output logic [2:0]                  address_valid,
  output logic [2:0]                  address_broadcast,
  output logic [2:0][4:0]             address_offset,
  output logic [2:0][2:0]             address_base_low,
  output logic [2:0][1:0]             address_size_log,
  output logic [2:0][7:0][5:0]        address_pattern,
  output logic [GATHER_UNITS-1:0]     address_unit_valid,
  output logic [GATHER_UNITS-1:0][2:0] address_unit_source,
  output logic                        address_complete,
  output logic [2:0]                  address_zero,
  output logic [OPND_INFO_BITS-1:0]   address_info,
  output logic                        address_send,
  output logic [31:0]                 address_descriptor,

  // EVENTS
  output logic [1:0]                  cmp_event
);

  localparam int SLOTS = RECORDS + 2;

  // INSTRUCTION REGISTER
  logic                        valid_q;
  logic [1:0]                  thread_q;
  logic [1:0]                  exec_size_q;
  logic [1:0]                  pass_last_q;
  logic                        send_q;
  logic [1:0]                  sources_q;
  logic [7:0]                  opcode_q;
  logic [DST_BITS-1:0]         destination_q;
  logic [31:0]                 descriptor_q;
  logic                        empty_collapse_q;
  logic [2:0][6:0]             tag_register_q;
  logic [2:0][1:0]             size_log_q;
  logic [2:0][7:0][5:0]        pattern_q;
  logic [2:0]                  replicated_q;
  logic [2:0]                  tagged_q;

  // CURRENT PASS WINDOWS
  logic [2:0][11:0]            start_q;
  logic [2:0][11:0]            step_q;
  logic [2:0]                  second_q;
  logic [2:0][7:0]             current_banks;
  logic [2:0][3:0]             current_even_word;
  logic [2:0][3:0]             current_odd_word;

  // Bank sets come from the registered window, in parallel with the claims
  for (genvar s = 0; s < 3; s++) begin : g_current
    grf_eu_pass_window u_pass_window (
      .base_register (start_q[s][11:5]),
      .needs_second  (second_q[s]),
      .banks         (current_banks[s]),
      .even_word     (current_even_word[s]),
      .odd_word      (current_odd_word[s])
    );
  end

  // NEXT PASS WINDOWS
  // Worked out a cycle ahead from the current pass, off the decision path.
  logic [2:0][11:0]            next_start;
  logic [2:0]                  next_second;

  for (genvar s = 0; s < 3; s++) begin : g_next
    assign next_start[s] = start_q[s] + step_q[s];

    grf_eu_span u_span (
      .start_offset (next_start[s][4:0]),
      .lane_pattern (pattern_q[s]),
      .size_log     (size_log_q[s]),
      .needs_second (next_second[s])
    );
  end

  // SOURCE CONFLICTS
  // Two sources conflict when they share a bank for different registers.
  logic [2:0] conflict;

  for (genvar pair = 0; pair < 3; pair++) begin : g_conflict
    localparam int FIRST = (pair == 2) ? 1 : 0;
    localparam int SECOND = (pair == 0) ? 1 : 2;
    logic [7:0] shared_banks;

    assign shared_banks = current_banks[FIRST] & current_banks[SECOND];
    assign conflict[pair] = ((|(shared_banks & 8'h55)) & (current_even_word[FIRST] != current_even_word[SECOND]))
                          | ((|(shared_banks & 8'haa)) & (current_odd_word[FIRST] != current_odd_word[SECOND]));
  end

  // PASS STATE
  logic [1:0]                  pass_q;
  logic [2:0]                  done_q;
  logic                        started_q;
  logic                        broadcast_only_q;
  logic                        broadcast_any_q;
  logic [2:0][SLOTS-1:0]       first_vector_q;  // records on each window's first register
  logic [2:0][SLOTS-1:0]       above_vector_q;  // records on the register above it
  logic [3:0]                  credit_q;
  logic [1:0]                  send_reserved_q;

  // DECISION
  logic [2:0] need;
  logic [2:0] uniform;
  logic [2:0] ready;
  logic [2:0] take;
  logic [2:0] gathered;
  logic       credit_ok;
  logic       gather_room;
  logic       complete;
  logic       collapse_now;
  logic       last;
  logic       advance;
  logic       finish;
  logic       start;
  logic       room_ok;

  for (genvar s = 0; s < 3; s++) begin : g_need
    logic used;

    if (s == 0) begin : g_first
      assign used = send_q | (sources_q != 2'd0);
    end else begin : g_other
      assign used = !send_q & (sources_q > 2'(s));
    end

    assign need[s] = valid_q & used & !done_q[s];
    assign uniform[s] = replicated_q[s] | tagged_q[s];
    assign ready[s] = need[s] & ((current_banks[s] & claimed) == 8'd0)
                    & (((first_vector_q[s] | (second_q[s] ? above_vector_q[s] : '0)) & blocking) == '0);
  end

  assign credit_ok = send_q ? (send_reserved_q != 2'd2) : (started_q | (credit_q != 4'd0));

  // Sources go in order, and a later one may go while an earlier one waits
  if (GATHER_UNITS >= 3) begin : g_three_units
    assign gather_room = 1'b1;
  end else begin : g_two_units
    assign gather_room = !(take[0] & !uniform[0] & take[1] & !uniform[1]);
  end

  assign take[0] = ready[0] & credit_ok;
  assign take[1] = ready[1] & credit_ok & !(take[0] & conflict[0]);
  assign take[2] = ready[2] & credit_ok & !(take[0] & conflict[1]) & !(take[1] & conflict[2]) & (uniform[2] | gather_room);

  assign complete = valid_q & credit_ok & ((need & ~take) == 3'd0);
  assign start = valid_q & !send_q & !started_q & ((|take) | complete);
  assign collapse_now = complete & !send_q & (pass_q == 2'd0)
                      & ((sources_q == 2'd0) ? empty_collapse_q : (broadcast_only_q & ((take & ~uniform) == 3'd0)));
  assign last = send_q | (pass_q == pass_last_q) | collapse_now;
  assign finish = complete & last;
  assign advance = complete & !last;

  assign room_ok = decode_send | record_room[decode_pass_last];
  assign decode_take = decode_valid & room_ok & (!valid_q | finish);

  // QUERY SELECT
  // The query serves the waiting instruction whenever the current pass may be
  // the last, and the next pass otherwise. Only one of them can be needed.
  logic potential_collapse;
  logic may_be_last;
  logic query_decode;

  assign potential_collapse = !send_q & (pass_q == 2'd0)
                            & ((sources_q == 2'd0) ? empty_collapse_q : (broadcast_only_q & ((need & ~uniform) == 3'd0)));
  assign may_be_last = send_q | (pass_q == pass_last_q) | potential_collapse;
  assign query_decode = !valid_q | may_be_last;
  assign query_thread = query_decode ? decode_thread : thread_q;

  for (genvar s = 0; s < 3; s++) begin : g_query
    assign query_base[s] = query_decode ? decode_start[s][11:5] : next_start[s][11:5];
  end

  // RETURNS ACCEPTED WHILE HELD
  logic [2:0] return_hits_first;
  logic [2:0] return_hits_above;
  logic [2:0] return_hits_tag;
  logic [6:0] return_next_register;

  assign return_next_register = return_accept_register + 7'd1;

  for (genvar s = 0; s < 3; s++) begin : g_return
    logic       same_thread;
    logic [6:0] above;
    logic [6:0] below;

    assign same_thread = return_accept & (return_accept_thread == thread_q);
    assign above = start_q[s][11:5] + 7'd1;
    assign below = start_q[s][11:5] - 7'd1;
    assign return_hits_first[s] = same_thread
                                & ((return_accept_register == start_q[s][11:5]) | (return_accept_register == below));
    assign return_hits_above[s] = same_thread & (return_accept_register == above);
    assign return_hits_tag[s] = same_thread
                              & ((return_accept_register == tag_register_q[s]) | (return_next_register == tag_register_q[s]));
  end

  // INSTRUCTION LOAD AND PASS SHIFT
  logic window_load;
  logic window_clk;

  assign window_load = decode_take | advance;

  grf_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_load),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (decode_take) begin
      thread_q <= decode_thread;
      exec_size_q <= decode_exec_size;
      pass_last_q <= decode_pass_last;
      sources_q <= decode_sources;
      opcode_q <= decode_opcode;
      destination_q <= decode_destination;
      descriptor_q <= decode_descriptor;
      empty_collapse_q <= decode_empty_collapse;
      tag_register_q <= decode_source_register;
      size_log_q <= decode_size_log;
      pattern_q <= decode_lane_pattern;
      replicated_q <= decode_replicated;
      start_q <= decode_start;
      step_q <= decode_step;
      second_q <= decode_second;
    end else begin
      start_q <= next_start;
      second_q <= next_second;
    end
  end

  // CONTROL STATE
  logic [4:0] credit_sum;

  assign credit_sum = {1'b0, credit_q} + {4'd0, operand_credit} - {4'd0, start};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      send_q <= 1'b0;
      tagged_q <= 3'd0;
      pass_q <= 2'd0;
      done_q <= 3'd0;
      started_q <= 1'b0;
      broadcast_only_q <= 1'b1;
      broadcast_any_q <= 1'b0;
      first_vector_q <= '0;
      above_vector_q <= '0;
      credit_q <= 4'd0;
      send_reserved_q <= 2'd0;
    end else begin
      valid_q <= decode_take | (valid_q & !finish);
      credit_q <= (credit_sum > 5'd15) ? 4'd15 : credit_sum[3:0];
      send_reserved_q <= send_reserved_q + {1'b0, finish & send_q} - {1'b0, send_release};

      if (decode_take) begin
        send_q <= decode_send;
        tagged_q <= decode_tag_candidate & ~query_cover;
        pass_q <= 2'd0;
        done_q <= 3'd0;
        started_q <= 1'b0;
        broadcast_only_q <= 1'b1;
        broadcast_any_q <= 1'b0;
        first_vector_q <= query_first;
        above_vector_q <= query_above;
      end else if (advance) begin
        tagged_q <= tagged_q & ~return_hits_tag;
        pass_q <= pass_q + 2'd1;
        done_q <= 3'd0;
        started_q <= 1'b0;
        broadcast_only_q <= 1'b0;
        broadcast_any_q <= 1'b0;
        first_vector_q <= query_first;
        above_vector_q <= query_above;
      end else begin
        tagged_q <= tagged_q & ~return_hits_tag;
        done_q <= done_q | take;
        started_q <= started_q | start;
        broadcast_only_q <= broadcast_only_q & ((take & ~uniform) == 3'd0);
        broadcast_any_q <= broadcast_any_q | (|(take & uniform));
        for (int s = 0; s < 3; s++) begin
          if (return_accept & !return_accept_entry) begin
            first_vector_q[s][RECORDS] <= return_hits_first[s];
            above_vector_q[s][RECORDS] <= return_hits_above[s];
          end
          if (return_accept & return_accept_entry) begin
            first_vector_q[s][RECORDS + 1] <= return_hits_first[s];
            above_vector_q[s][RECORDS + 1] <= return_hits_above[s];
          end
        end
      end
    end
  end

  // GATHER UNIT ASSIGNMENT
  logic [GATHER_UNITS-1:0]      address_unit_valid_next;
  logic [GATHER_UNITS-1:0][2:0] address_unit_source_next;

  assign gathered = send_q ? 3'd0 : (take & ~uniform);

  if (GATHER_UNITS >= 3) begin : g_fixed_units
    for (genvar u = 0; u < GATHER_UNITS; u++) begin : g_unit
      if (u < 3) begin : g_used
        assign address_unit_source_next[u] = 3'(1 << u);
        assign address_unit_valid_next[u] = gathered[u];
      end else begin : g_spare
        assign address_unit_source_next[u] = 3'd0;
        assign address_unit_valid_next[u] = 1'b0;
      end
    end
  end else begin : g_shared_units
    logic [2:0] first_gathered;

    assign first_gathered = gathered[0] ? 3'b001 : gathered[1] ? 3'b010 : gathered[2] ? 3'b100 : 3'b000;
    assign address_unit_source_next[0] = first_gathered;
    assign address_unit_valid_next[0] = |gathered;
    if (GATHER_UNITS > 1) begin : g_second_unit
      assign address_unit_source_next[1] = gathered & ~first_gathered;
      assign address_unit_valid_next[1] = |(gathered & ~first_gathered);
    end
  end

  // BANK READS
  logic [7:0]      read_next;
  logic [7:0][5:0] word_next;

  always_comb begin
    read_next = 8'd0;
    word_next = '0;
    for (int b = 0; b < 8; b++) begin
      for (int s = 0; s < 3; s++) begin
        if (take[s] & current_banks[s][b]) begin
          read_next[b] = 1'b1;
          word_next[b] = word_next[b] | {thread_q, (b % 2 == 0) ? current_even_word[s] : current_odd_word[s]};
        end
      end
    end
  end

  // ADDRESS STAGE REGISTERS
  logic [OPND_INFO_BITS-1:0] info_next;

  assign info_next[O_THREAD +: 2] = thread_q;
  assign info_next[O_DST +: DST_BITS] = destination_q;
  assign info_next[O_SIZE +: 2] = exec_size_q;
  assign info_next[O_PASS +: 2] = pass_q;
  assign info_next[O_COLLAPSED] = collapse_now;
  assign info_next[O_LAST] = last;
  assign info_next[O_OPCODE +: 8] = opcode_q;
  assign info_next[O_SOURCES +: 2] = sources_q;

  logic pass_clk;
  logic pass_load;

  assign pass_load = |take | complete;

  grf_clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (pass_load),
    .test_enable (scan_en),
    .gated_clk   (pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    address_word <= word_next;
    address_broadcast <= uniform;
    address_unit_source <= address_unit_source_next;
    address_info <= info_next;
    address_descriptor <= descriptor_q;
    for (int s = 0; s < 3; s++) begin
      address_offset[s] <= start_q[s][4:0];
      address_base_low[s] <= start_q[s][7:5];
      address_size_log[s] <= size_log_q[s];
      address_pattern[s] <= pattern_q[s];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_read <= 8'd0;
      address_valid <= 3'd0;
      address_unit_valid <= '0;
      address_complete <= 1'b0;
      address_zero <= 3'd0;
      address_send <= 1'b0;
    end else begin
      address_read <= read_next;
      address_valid <= take;
      address_unit_valid <= address_unit_valid_next;
      address_complete <= complete & !send_q;
      address_zero[0] <= complete & !send_q & (sources_q == 2'd0);
      address_zero[1] <= complete & !send_q & (sources_q < 2'd2);
      address_zero[2] <= complete & !send_q & (sources_q < 2'd3);
      address_send <= finish & send_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!output_rst_n) begin
      cmp_event <= 2'd0;
    end else begin
      cmp_event[0] <= collapse_now;
      cmp_event[1] <= complete & !send_q & (broadcast_any_q | (|(take & uniform)));
    end
  end

  // WRITEBACK RELEASE
  assign record_activate = finish & !send_q;
  assign release_valid = finish & !send_q;
  assign release_passes = collapse_now ? 3'd1 : ({1'b0, pass_last_q} + 3'd1);

endmodule
