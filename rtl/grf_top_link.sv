// Link flag of one credit interface, raised on the third edge after a core reset.
module grf_top_link (
  input  logic clk,
  input  logic rst_n,
  output logic link
);

  logic [1:0] delay_q;
  logic link_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_q <= '0;
      link_q <= 1'b0;
    end else begin
      delay_q <= {delay_q[0], 1'b1};
      link_q <= delay_q[1];
    end
  end

  assign link = link_q;

endmodule
