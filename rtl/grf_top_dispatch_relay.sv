// One spine relay stage of a dispatch path, with its credit on the way back.
module grf_top_dispatch_relay
  import grf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // toward the EU
  input  logic                 in_valid,
  input  logic [INSN_BITS-1:0] in_data,
  output logic                 out_valid,
  output logic [INSN_BITS-1:0] out_data,

  // toward the credit counter
  input  logic                 credit_in,
  output logic                 credit_out
);

  logic valid_q;
  logic credit_q;
  logic [INSN_BITS-1:0] data_q;
  logic data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      credit_q <= 1'b0;
    end else begin
      valid_q <= in_valid;
      credit_q <= credit_in;
    end
  end

  grf_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= in_data;
  end

  assign out_valid = valid_q;
  assign out_data = data_q;
  assign credit_out = credit_q;

endmodule
