// Eight-entry instruction queue, bypassed into decode when empty.
module grf_eu_queue
  import grf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 output_rst_n,     // reset pin, for the output register
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic [INSN_BITS-1:0] in_data,
  output logic                 out_valid,
  output logic [INSN_BITS-1:0] out_data,
  output logic [1:0]           lookup_thread,    // head fields for the tag lookup
  output logic [2:0][6:0]      lookup_register,
  input  logic                 out_take,
  output logic                 disp_credit
);

  logic [3:0]                              count_q;
  logic                                    empty_q;     // count is zero, kept apart for the head select
  logic                                    lookup_empty_q;
  logic [QUEUE_DEPTH-1:0][INSN_BITS-1:0]   entry_q;
  logic                                    empty;
  logic                                    pop;
  logic                                    push;
  logic [3:0]                              push_slot;

  // HEAD
  assign empty = empty_q;
  assign out_valid = empty ? in_valid : 1'b1;
  assign out_data = empty ? in_data : entry_q[0];

  // The tag lookup takes its register numbers through a select of its own, to
  // keep the fanout of the head select off that path.
  assign lookup_thread = lookup_empty_q ? in_data[I_THREAD +: 2] : entry_q[0][I_THREAD +: 2];
  assign lookup_register[0] = lookup_empty_q ? in_data[I_SRC0 + R_REG +: 7] : entry_q[0][I_SRC0 + R_REG +: 7];
  assign lookup_register[1] = lookup_empty_q ? in_data[I_SRC1 + R_REG +: 7] : entry_q[0][I_SRC1 + R_REG +: 7];
  assign lookup_register[2] = lookup_empty_q ? in_data[I_SRC2 + R_REG +: 7] : entry_q[0][I_SRC2 + R_REG +: 7];

  // An instruction that meets an empty queue goes straight to decode
  assign pop = out_take & !empty;
  assign push = in_valid & !(out_take & empty);
  assign push_slot = pop ? (count_q - 4'd1) : count_q;

  logic [3:0] count_next;

  assign count_next = count_q + {3'd0, push} - {3'd0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= 4'd0;
      empty_q <= 1'b1;
      lookup_empty_q <= 1'b1;
    end else begin
      count_q <= count_next;
      empty_q <= (count_next == 4'd0);
      lookup_empty_q <= (count_next == 4'd0);
    end
  end

  // ENTRIES
  for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : g_entry
    logic                 load;
    logic                 gated_clk;
    logic [INSN_BITS-1:0] next_data;

    assign load = pop | (push & (push_slot == 4'(k)));

    if (k == QUEUE_DEPTH - 1) begin : g_last
      assign next_data = in_data;
    end else begin : g_inner
      assign next_data = (push & (push_slot == 4'(k))) ? in_data : entry_q[k + 1];
    end

    grf_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [INSN_BITS-1:0] entry_data_q;

    always_ff @(posedge gated_clk) begin
      entry_data_q <= next_data;
    end

    assign entry_q[k] = entry_data_q;
  end

  // CREDIT
  always_ff @(posedge clk) begin
    if (!output_rst_n) begin
      disp_credit <= 1'b0;
    end else begin
      disp_credit <= out_take;
    end
  end

endmodule
