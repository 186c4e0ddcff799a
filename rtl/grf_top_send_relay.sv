// Send relay for the three EUs on one side: request and grant stages and the payload merge.
module grf_top_send_relay
  import grf_pkg::*;
#(
  parameter int FIRST_EU = 0
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // collector
  output logic [2:0]                       request,
  input  logic [2:0]                       grant,
  output logic                             out_valid,
  output logic [2:0]                       out_eu,
  output logic [31:0]                      out_desc,
  output logic [2*REG_BITS-1:0]            out_data,

  // EUs
  input  logic [2:0]                       eu_request,
  output logic [2:0]                       eu_grant,
  input  logic [2:0]                       eu_valid,
  input  logic [2:0][31:0]                 eu_desc,
  input  logic [2:0][2*REG_BITS-1:0]       eu_data
);

  logic [2:0] request_q;
  logic [2:0] grant_q;
  logic valid_q;
  logic [2:0] eu_q;
  logic [31:0] desc_q;
  logic [2*REG_BITS-1:0] data_q;

  logic [2:0] merge_eu;
  logic [31:0] merge_desc;
  logic [2*REG_BITS-1:0] merge_data;
  logic data_clk;

  // REQUEST AND GRANT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= '0;
      grant_q <= '0;
    end else begin
      request_q <= eu_request;
      grant_q <= grant;
    end
  end

  // PAYLOAD MERGE
  // Grants are one a cycle and every EU is the same number of stages from the centre, so at most one
  // valid is set here and a plain AND-OR chain is enough.
  always_comb begin
    merge_eu = '0;
    merge_desc = '0;
    merge_data = '0;
    for (int eu = 0; eu < 3; eu++) begin
      merge_eu = merge_eu | ({3{eu_valid[eu]}} & 3'(FIRST_EU + eu));
      merge_desc = merge_desc | ({32{eu_valid[eu]}} & eu_desc[eu]);
      merge_data = merge_data | ({2*REG_BITS{eu_valid[eu]}} & eu_data[eu]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= |eu_valid;
    end
  end

  grf_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (|eu_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    eu_q <= merge_eu;
    desc_q <= merge_desc;
    data_q <= merge_data;
  end

  // OUTPUTS
  assign request = request_q;
  assign eu_grant = grant_q;
  assign out_valid = valid_q;
  assign out_eu = eu_q;
  assign out_desc = desc_q;
  assign out_data = data_q;

endmodule
