// Whether a pass window reaches its second register.
module grf_eu_span (
  input  logic [4:0]      start_offset,
  input  logic [7:0][5:0] lane_pattern,
  input  logic [1:0]      size_log,
  output logic            needs_second
);

  logic [7:0] lane_crosses;

  // A lane crosses when any of its bytes lies at window offset 32 or more
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic [5:0] lane_start;

    assign lane_start = {1'b0, start_offset} + lane_pattern[lane];
    assign lane_crosses[lane] = lane_start[5]
                              | ((size_log == 2'd1) & (lane_start[4:0] == 5'd31))
                              | ((size_log == 2'd2) & (lane_start[4:0] >= 5'd29));
  end

  assign needs_second = |lane_crosses;

endmodule
