// Message return input register and credit output register at the south centre.
module grf_top_return
  import grf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  link,

  // data port
  input  logic                  ret_valid,
  input  logic [2:0]            ret_eu,
  input  logic [1:0]            ret_thread,
  input  logic [6:0]            ret_reg,
  input  logic [2*REG_BITS-1:0] ret_data,
  output logic [EUS-1:0]        ret_credit,

  // relays
  output logic [EUS-1:0]        out_valid,
  output logic [1:0]            out_thread,
  output logic [6:0]            out_reg,
  output logic [2*REG_BITS-1:0] out_data,
  input  logic [EUS-1:0]        credit_in
);

  logic [EUS-1:0] accept;
  logic [EUS-1:0] valid_q;
  logic [EUS-1:0] credit_q;
  logic [1:0] thread_q;
  logic [6:0] reg_q;
  logic [2*REG_BITS-1:0] data_q;
  logic data_clk;

  // ACCEPT
  // A return is taken only while the link is up, and one for EU 6 or 7 matches no valid.
  always_comb begin
    for (int eu = 0; eu < EUS; eu++) begin
      accept[eu] = ret_valid & link & (ret_eu == 3'(eu));
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      credit_q <= '0;
    end else begin
      valid_q <= accept;
      credit_q <= credit_in;
    end
  end

  // DATA
  grf_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (|accept),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    thread_q <= ret_thread;
    reg_q <= ret_reg;
    data_q <= ret_data;
  end

  assign out_valid = valid_q;
  assign out_thread = thread_q;
  assign out_reg = reg_q;
  assign out_data = data_q;
  assign ret_credit = credit_q;

endmodule
