// Window register of one source path, selected from the eight bank outputs.
module grf_eu_window (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              load,
  input  logic [1:0]        even_index,    // bank pair of the even register
  input  logic [1:0]        odd_index,
  input  logic [7:0][255:0] bank_data,
  output logic [511:0]      window         // even register low, odd register high
);

  logic [255:0] even_data;
  logic [255:0] odd_data;
  logic         gated_clk;

  // One-hot selects keep the bank select to two levels after the SRAM
  logic [3:0] even_select;
  logic [3:0] odd_select;

  assign even_select = 4'd1 << even_index;
  assign odd_select = 4'd1 << odd_index;

  always_comb begin
    even_data = '0;
    odd_data = '0;
    for (int k = 0; k < 4; k++) begin
      even_data = even_data | (bank_data[2 * k] & {256{even_select[k]}});
      odd_data = odd_data | (bank_data[2 * k + 1] & {256{odd_select[k]}});
    end
  end

  grf_clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    window <= {odd_data, even_data};
  end

endmodule
