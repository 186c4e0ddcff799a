// One fab_clk register stage of the fabric ring segment.
module grf_top_fabric_stage
  import grf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [FABRIC_BITS-1:0] data_in,
  output logic [FABRIC_BITS-1:0] data_out
);

  logic [FABRIC_BITS-1:0] data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_q <= '0;
    end else begin
      data_q <= data_in;
    end
  end

  assign data_out = data_q;

endmodule
