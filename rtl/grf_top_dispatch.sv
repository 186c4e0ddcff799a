// Dispatch entry of one EU at the west edge: skid buffer, ready and queue credits.
module grf_top_dispatch
  import grf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // west edge
  input  logic                 in_valid,
  input  logic [INSN_BITS-1:0] in_data,
  output logic                 in_ready,

  // spine
  output logic                 out_valid,
  output logic [INSN_BITS-1:0] out_data,
  input  logic                 credit
);

  localparam int CREDIT_BITS = 4;          // 0 to QUEUE_DEPTH

  logic [1:0] count_q;                     // instructions held
  logic ready_q;
  logic [CREDIT_BITS-1:0] credits_q;       // free queue entries in the EU
  logic [INSN_BITS-1:0] head_q;
  logic [INSN_BITS-1:0] tail_q;

  logic push;
  logic pop;
  logic [1:0] count_next;
  logic full;
  logic head_load;
  logic tail_load;
  logic head_clk;
  logic tail_clk;

  // HANDSHAKE
  assign push = in_valid & ready_q;
  assign pop = (count_q != 2'd0) & (credits_q != '0);
  assign count_next = count_q + {1'b0, push} - {1'b0, pop};

  // Ready is registered, so it promises one free entry for the next cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= 2'd0;
      ready_q <= 1'b0;
    end else begin
      count_q <= count_next;
      ready_q <= count_next != 2'd2;
    end
  end

  // CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_q <= CREDIT_BITS'(QUEUE_DEPTH);
    end else begin
      credits_q <= credits_q - CREDIT_BITS'(pop) + CREDIT_BITS'(credit);
    end
  end

  // ENTRIES
  // The head loads from the tail only when both entries are held, so that choice comes from the count alone
  // and the wide mux select has no path from the credits.
  assign full = count_q == 2'd2;
  assign head_load = (push & ((count_q == 2'd0) | ((count_q == 2'd1) & pop))) | (pop & full);
  assign tail_load = push & (count_q == 2'd1) & !pop;

  grf_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  grf_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_load),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q <= full ? tail_q : in_data;
  end

  always_ff @(posedge tail_clk) begin
    tail_q <= in_data;
  end

  // OUTPUTS
  assign in_ready = ready_q;
  assign out_valid = pop;
  assign out_data = head_q;

endmodule
