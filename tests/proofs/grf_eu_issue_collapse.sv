// Collapse of a pass that is not the instruction's first.
module grf_eu_issue_collapse_props (
  input logic       clk,
  input logic       rst_n,
  input logic       scan_en,
  input logic       complete,
  input logic       send_q,
  input logic [1:0] pass_q,
  input logic [1:0] sources_q,
  input logic       empty_collapse_q,
  input logic       broadcast_only_q,
  input logic [2:0] take,
  input logic [2:0] uniform
);

  logic seen_reset_q = 1'b0;

  always_ff @(posedge clk) seen_reset_q <= seen_reset_q | !rst_n;

  // Once reset has acted, a later pass is never a broadcast-only one, and an instruction without sources
  // collapses at its first pass, so the collapse condition never holds past pass 0.
  always_comb begin
    assume (!scan_en);
    if (seen_reset_q) begin
      assert ((pass_q == 2'd0) | (!broadcast_only_q & !((sources_q == 2'd0) & empty_collapse_q & !send_q)));
      assert (!(complete & !send_q & (pass_q != 2'd0)
                & ((sources_q == 2'd0) ? empty_collapse_q : (broadcast_only_q & ((take & ~uniform) == 3'd0)))));
    end
  end

endmodule

bind grf_eu_issue grf_eu_issue_collapse_props u_collapse_props (.*);
