// Outstanding-write records and their lookup by source window.
module grf_eu_scoreboard #(
  parameter int RECORDS = 32
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // INSTRUCTION RECORDS
  input  logic                  allocate,
  input  logic [1:0]            allocate_last,      // pass-writes less one
  input  logic [1:0]            allocate_thread,
  input  logic [3:0][6:0]       allocate_base,
  input  logic [3:0]            allocate_second,
  input  logic                  activate,
  input  logic                  retire,
  output logic [3:0]            room,               // bit k set when k+1 records are free

  // RETURN RECORDS
  input  logic [1:0]            return_valid,
  input  logic [1:0][1:0]       return_thread,
  input  logic [1:0][6:0]       return_register,
  input  logic [1:0]            return_writing,
  input  logic                  incoming_valid,
  input  logic [1:0]            incoming_thread,
  input  logic [6:0]            incoming_register,
  input  logic                  incoming_entry,

  // QUERY
  input  logic [1:0]            query_thread,
  input  logic [2:0][6:0]       query_base,
  output logic [2:0][RECORDS+1:0] query_first,     // records on the window's first register
  output logic [2:0][RECORDS+1:0] query_above,     // records on the register above it
  output logic [2:0]            query_cover,
  output logic [RECORDS+1:0]    blocking
);

  localparam int POINTER_BITS = $clog2(RECORDS);

  // RECORD STORE
  logic [RECORDS-1:0]          valid_q;
  logic [RECORDS-1:0]          active_q;
  logic [RECORDS-1:0][1:0]     thread_q;
  logic [RECORDS-1:0][6:0]     base_q;
  logic [RECORDS-1:0]          second_q;
  logic [POINTER_BITS-1:0]     head_q;
  logic [POINTER_BITS-1:0]     tail_q;
  logic [POINTER_BITS:0]       count_q;
  logic [RECORDS-1:0]          allocated;
  logic [RECORDS-1:0]          retired;
  logic [2:0]                  allocate_count;

  assign allocate_count = allocate ? ({1'b0, allocate_last} + 3'd1) : 3'd0;

  for (genvar k = 0; k < RECORDS; k++) begin : g_slot
    logic [POINTER_BITS-1:0] distance;

    assign distance = POINTER_BITS'(k) - tail_q;
    assign allocated[k] = allocate & ({1'b0, distance} <= (POINTER_BITS + 1)'(allocate_last));
    assign retired[k] = retire & (head_q == POINTER_BITS'(k));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      active_q <= '0;
      head_q <= '0;
      tail_q <= '0;
      count_q <= '0;
    end else begin
      valid_q <= (valid_q & ~retired) | allocated;
      active_q <= (active_q | (activate ? valid_q : '0)) & ~retired & ~allocated;
      head_q <= head_q + POINTER_BITS'(retire);
      tail_q <= tail_q + POINTER_BITS'(allocate_count);
      count_q <= count_q + (POINTER_BITS + 1)'(allocate_count) - (POINTER_BITS + 1)'(retire);
    end
  end

  // Record fields need no reset, because valid guards them
  for (genvar k = 0; k < RECORDS; k++) begin : g_fields
    logic [1:0] order;

    assign order = 2'(POINTER_BITS'(k) - tail_q);

    always_ff @(posedge clk) begin
      if (allocated[k]) begin
        thread_q[k] <= allocate_thread;
        base_q[k] <= allocate_base[order];
        second_q[k] <= allocate_second[order];
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_room
    assign room[k] = (count_q <= (POINTER_BITS + 1)'(RECORDS - 1 - k));
  end

  // QUERY
  // A record of registers w, w+1 covers register a when w is a, or w is a-1
  // and the record has two. Whether the window also takes a+1 is applied by
  // issue, because that is known late.
  for (genvar s = 0; s < 3; s++) begin : g_query
    logic [6:0]              above;
    logic [6:0]              below;
    logic [RECORDS-1:0]      slot_cover;
    logic [RECORDS-1:0]      slot_above;
    logic [1:0]              return_cover;
    logic [1:0]              return_above;
    logic                    incoming_cover;
    logic                    incoming_above;

    assign above = query_base[s] + 7'd1;
    assign below = query_base[s] - 7'd1;

    for (genvar k = 0; k < RECORDS; k++) begin : g_slot_match
      logic same_thread;

      assign same_thread = valid_q[k] & (thread_q[k] == query_thread);
      assign slot_cover[k] = same_thread & ((base_q[k] == query_base[s]) | (second_q[k] & (base_q[k] == below)));
      assign slot_above[k] = same_thread & (base_q[k] == above);
    end

    for (genvar e = 0; e < 2; e++) begin : g_return_match
      logic same_thread;

      assign same_thread = return_valid[e] & (return_thread[e] == query_thread);
      assign return_cover[e] = same_thread & ((return_register[e] == query_base[s]) | (return_register[e] == below));
      assign return_above[e] = same_thread & (return_register[e] == above);
    end

    logic incoming_same_thread;

    assign incoming_same_thread = incoming_valid & (incoming_thread == query_thread);
    assign incoming_cover = incoming_same_thread & ((incoming_register == query_base[s]) | (incoming_register == below));
    assign incoming_above = incoming_same_thread & (incoming_register == above);

    assign query_first[s][RECORDS-1:0] = slot_cover;
    assign query_first[s][RECORDS] = return_cover[0] | (incoming_cover & !incoming_entry);
    assign query_first[s][RECORDS+1] = return_cover[1] | (incoming_cover & incoming_entry);
    assign query_above[s][RECORDS-1:0] = slot_above;
    assign query_above[s][RECORDS] = return_above[0] | (incoming_above & !incoming_entry);
    assign query_above[s][RECORDS+1] = return_above[1] | (incoming_above & incoming_entry);
    assign query_cover[s] = (|slot_cover) | (|return_cover) | incoming_cover;
  end

  // BLOCKING RECORDS
  // A write that claims its bank this cycle no longer blocks a read issued now,
  // because that read reaches the bank a cycle later.
  assign blocking[RECORDS-1:0] = valid_q & active_q & ~retired;
  assign blocking[RECORDS] = return_valid[0] & !return_writing[0];
  assign blocking[RECORDS+1] = return_valid[1] & !return_writing[1];

endmodule
