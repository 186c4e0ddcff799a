// Gather unit that selects a dword pair for each lane, then the element's bytes within it.
module grf_eu_gather (
  input  logic                clk,
  input  logic                scan_en,
  input  logic [2:0][511:0]   windows,

  // GATHER 1
  input  logic                load,
  input  logic [2:0]          source_select,   // one-hot
  input  logic [7:0][3:0]     dword_index,

  // GATHER 2
  input  logic [7:0][1:0]     byte_index,
  input  logic [1:0]          size_log,
  output logic [255:0]        lanes
);

  // GATHER 1
  logic [511:0]       window;
  logic [7:0][55:0]   pair;     // the upper dword gives at most three bytes
  logic [7:0][55:0]   pair_q;
  logic               gated_clk;

  always_comb begin
    window = '0;
    for (int s = 0; s < 3; s++) begin
      window = window | (windows[s] & {512{source_select[s]}});
    end
  end

  // The dword index is decoded once for each lane and shared by all its bits
  for (genvar lane = 0; lane < 8; lane++) begin : g_pair
    logic [15:0] select;

    assign select = 16'd1 << dword_index[lane];

    always_comb begin
      pair[lane] = '0;
      for (int d = 0; d < 16; d++) begin
        pair[lane][31:0] = pair[lane][31:0] | (window[d * 32 +: 32] & {32{select[d]}});
        pair[lane][55:32] = pair[lane][55:32] | (window[((d + 1) % 16) * 32 +: 24] & {24{select[d]}});
      end
    end
  end

  grf_clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    pair_q <= pair;
  end

  // GATHER 2
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic [31:0] shifted;

    assign shifted = 32'(pair_q[lane] >> {byte_index[lane], 3'b000});  // bytes index to index+3
    assign lanes[lane * 32 +: 8] = shifted[7:0];
    assign lanes[lane * 32 + 8 +: 8] = (size_log != 2'd0) ? shifted[15:8] : 8'd0;
    assign lanes[lane * 32 + 16 +: 16] = (size_log == 2'd2) ? shifted[31:16] : 16'd0;
  end

endmodule
