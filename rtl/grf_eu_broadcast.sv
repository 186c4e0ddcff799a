// Broadcast path that selects one element as a gather lane would and copies it to all lanes.
module grf_eu_broadcast (
  input  logic          clk,
  input  logic          scan_en,
  input  logic [511:0]  window,

  // GATHER 1
  input  logic          load,
  input  logic [3:0]    dword_index,

  // GATHER 2
  input  logic [1:0]    byte_index,
  input  logic [1:0]    size_log,
  output logic [255:0]  lanes
);

  logic [3:0]  next_dword;
  logic [55:0] pair_q;      // the upper dword gives at most three bytes
  logic [31:0] shifted;
  logic [31:0] element;
  logic        gated_clk;

  // GATHER 1
  assign next_dword = dword_index + 4'd1;

  grf_clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    pair_q <= {window[next_dword * 32 +: 24], window[dword_index * 32 +: 32]};
  end

  // GATHER 2
  assign shifted = 32'(pair_q >> {byte_index, 3'b000});
  assign element[7:0] = shifted[7:0];
  assign element[15:8] = (size_log != 2'd0) ? shifted[15:8] : 8'd0;
  assign element[31:16] = (size_log == 2'd2) ? shifted[31:16] : 16'd0;
  assign lanes = {8{element}};

endmodule
