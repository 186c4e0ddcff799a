// Replicator and byte placement of one pass-write into its 64-byte window.
module grf_eu_scatter (
  input  logic [255:0]      lanes,
  input  logic [7:0]        mask,
  input  logic              collapsed,
  input  logic [2:0]        stride_log,    // log2 of HS times S
  input  logic [1:0]        size_log,
  input  logic [5:0]        rotate,        // start offset plus 32 for an odd base register
  output logic [63:0][7:0]  bytes,         // even register low, odd register high
  output logic [63:0]       enables
);

  // REPLICATOR
  logic [7:0][31:0] lane_value;
  logic [7:0]       lane_enable;

  assign lane_value = collapsed ? {8{lanes[31:0]}} : lanes;
  assign lane_enable = collapsed ? {8{mask[0]}} : mask;

  // PLACEMENT BY STRIDE
  // Lane i starts at byte i times the stride. Only a 16-byte stride folds two
  // lanes onto one byte, and the higher lane then wins when it is enabled.
  logic [63:0][7:0] placed;
  logic [63:0]      placed_enable;
  logic [3:0]       in_size;           // byte j of a lane lies within the element

  assign in_size = {size_log == 2'd2, size_log == 2'd2, size_log != 2'd0, 1'b1};

  for (genvar k = 0; k < 64; k++) begin : g_place
    localparam int BYTE1 = 0;
    localparam int LANE1 = k;
    localparam int BYTE2 = k % 2;
    localparam int LANE2 = k / 2;
    localparam int BYTE4 = k % 4;
    localparam int LANE4 = k / 4;
    localparam int BYTE8 = k % 8;
    localparam int LANE8 = k / 8;
    localparam int BYTE16 = k % 16;
    localparam int LANE16 = k / 16;

    always_comb begin
      placed[k] = 8'd0;
      placed_enable[k] = 1'b0;
      case (stride_log)
        3'd0: begin
          if (k < 8) begin
            placed[k] = lane_value[LANE1 % 8][BYTE1 * 8 +: 8];
            placed_enable[k] = lane_enable[LANE1 % 8];
          end
        end
        3'd1: begin
          if (k < 16) begin
            placed[k] = lane_value[LANE2 % 8][BYTE2 * 8 +: 8];
            placed_enable[k] = lane_enable[LANE2 % 8] & in_size[BYTE2];
          end
        end
        3'd2: begin
          if (k < 32) begin
            placed[k] = lane_value[LANE4 % 8][BYTE4 * 8 +: 8];
            placed_enable[k] = lane_enable[LANE4 % 8] & in_size[BYTE4];
          end
        end
        3'd3: begin
          if (BYTE8 < 4) begin
            placed[k] = lane_value[LANE8][(BYTE8 % 4) * 8 +: 8];
            placed_enable[k] = lane_enable[LANE8] & in_size[BYTE8 % 4];
          end
        end
        default: begin
          if (BYTE16 < 4) begin
            if (lane_enable[LANE16 + 4]) begin
              placed[k] = lane_value[LANE16 + 4][(BYTE16 % 4) * 8 +: 8];
              placed_enable[k] = 1'b1;
            end else begin
              placed[k] = lane_value[LANE16][(BYTE16 % 4) * 8 +: 8];
              placed_enable[k] = lane_enable[LANE16];
            end
          end
        end
      endcase
    end
  end

  // ROTATION INTO THE WINDOW
  logic [6:0][63:0][7:0] stage_bytes;
  logic [6:0][63:0]      stage_enables;

  assign stage_bytes[0] = placed;
  assign stage_enables[0] = placed_enable;

  for (genvar level = 0; level < 6; level++) begin : g_rotate
    for (genvar k = 0; k < 64; k++) begin : g_byte
      localparam int FROM = (k - (1 << level) + 64) % 64;

      assign stage_bytes[level + 1][k] = rotate[level] ? stage_bytes[level][FROM] : stage_bytes[level][k];
      assign stage_enables[level + 1][k] = rotate[level] ? stage_enables[level][FROM] : stage_enables[level][k];
    end
  end

  assign bytes = stage_bytes[6];
  assign enables = stage_enables[6];

endmodule
