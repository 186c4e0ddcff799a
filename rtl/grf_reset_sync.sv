// Reset synchronizer that times both edges of an asynchronous reset pin.
module grf_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic first_q;
  logic second_q;

  // Plain flops on both edges, so every flop behind sees the reset on one edge
  always_ff @(posedge clk) begin
    first_q <= rst_pin_n;
    second_q <= first_q;
  end

  assign rst_n = second_q | scan_mode;

endmodule
