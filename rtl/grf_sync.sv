// Two-flop synchronizer for one quasi-static or level signal.
module grf_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic data_in,
  output logic data_out
);

  logic first_q;
  logic second_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_q <= RESET_VALUE;
      second_q <= RESET_VALUE;
    end else begin
      first_q <= data_in;
      second_q <= first_q;
    end
  end

  assign data_out = second_q;

endmodule
