// Send relay for one EU: request and grant stages, the payload register and its link in the side's merge chain.
module grf_top_send_relay
  import grf_pkg::*;
#(
  parameter int EU = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // collector
  output logic                  request,
  input  logic                  grant,

  // merge chain, from the relay further out
  input  logic                  chain_valid,
  input  logic [2:0]            chain_eu,
  input  logic [31:0]           chain_desc,
  input  logic [2*REG_BITS-1:0] chain_data,
  output logic                  out_valid,
  output logic [2:0]            out_eu,
  output logic [31:0]           out_desc,
  output logic [2*REG_BITS-1:0] out_data,

  // EU
  input  logic                  eu_request,
  output logic                  eu_grant,
  input  logic                  eu_valid,
  input  logic [31:0]           eu_desc,
  input  logic [2*REG_BITS-1:0] eu_data
);

  logic request_q;
  logic grant_q;
  logic valid_q;
  logic [31:0] desc_q;
  logic [2*REG_BITS-1:0] data_q;
  logic data_clk;

  // REQUEST AND GRANT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      grant_q <= 1'b0;
      valid_q <= 1'b0;
    end else begin
      request_q <= eu_request;
      grant_q <= grant;
      valid_q <= eu_valid;
    end
  end

  // PAYLOAD
  grf_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (eu_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    desc_q <= eu_desc;
    data_q <= eu_data;
  end

  // MERGE CHAIN
  // Grants are one a cycle and every EU is one register stage from the centre, so at most one payload is
  // valid on a side and an AND-OR at each relay is enough.
  assign out_valid = valid_q | chain_valid;
  assign out_eu = ({3{valid_q}} & 3'(EU)) | chain_eu;
  assign out_desc = ({32{valid_q}} & desc_q) | chain_desc;
  assign out_data = ({2*REG_BITS{valid_q}} & data_q) | chain_data;

  assign request = request_q;
  assign eu_grant = grant_q;

endmodule
