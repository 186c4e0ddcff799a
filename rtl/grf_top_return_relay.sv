// Message return relay register for one EU, placed part way between the centre and the partition.
module grf_top_return_relay
  import grf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // from the centre
  input  logic                  in_valid,
  input  logic [1:0]            in_thread,
  input  logic [6:0]            in_reg,
  input  logic [2*REG_BITS-1:0] in_data,
  output logic                  credit_out,

  // to the EU
  output logic                  eu_valid,
  output logic [1:0]            eu_thread,
  output logic [6:0]            eu_reg,
  output logic [2*REG_BITS-1:0] eu_data,
  input  logic                  eu_credit
);

  logic valid_q;
  logic credit_q;
  logic [1:0] thread_q;
  logic [6:0] reg_q;
  logic [2*REG_BITS-1:0] data_q;
  logic data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      credit_q <= 1'b0;
    end else begin
      valid_q <= in_valid;
      credit_q <= eu_credit;
    end
  end

  grf_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    thread_q <= in_thread;
    reg_q <= in_reg;
    data_q <= in_data;
  end

  assign eu_valid = valid_q;
  assign eu_thread = thread_q;
  assign eu_reg = reg_q;
  assign eu_data = data_q;
  assign credit_out = credit_q;

endmodule
