// Pass control from the address stage to gather 2, with the lane offsets of each source.
module grf_eu_pipe
  import grf_pkg::*;
#(
  parameter int GATHER_UNITS = 2
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // ADDRESS STAGE
  input  logic [2:0]                        address_valid,
  input  logic [2:0]                        address_broadcast,
  input  logic [2:0][4:0]                   address_offset,
  input  logic [2:0][2:0]                   address_base_low,
  input  logic [2:0][1:0]                   address_size_log,
  input  logic [2:0][7:0][5:0]              address_pattern,
  input  logic [GATHER_UNITS-1:0]           address_unit_valid,
  input  logic [GATHER_UNITS-1:0][2:0]      address_unit_source,
  input  logic                              address_complete,
  input  logic [2:0]                        address_zero,
  input  logic [OPND_INFO_BITS-1:0]         address_info,
  input  logic                              address_send,
  input  logic [31:0]                       address_descriptor,

  // READ STAGE
  output logic [2:0]                        read_valid,
  output logic [2:0][1:0]                   read_even_index,
  output logic [2:0][1:0]                   read_odd_index,

  // GATHER 1
  output logic [GATHER_UNITS-1:0]           gather1_unit_valid,
  output logic [GATHER_UNITS-1:0][2:0]      gather1_unit_source,
  output logic [GATHER_UNITS-1:0][7:0][3:0] gather1_unit_dword,
  output logic [2:0]                        gather1_broadcast_valid,
  output logic [2:0][3:0]                   gather1_broadcast_dword,
  output logic                              gather1_send,
  output logic                              gather1_send_odd,
  output logic [31:0]                       gather1_descriptor,

  // GATHER 2
  output logic [GATHER_UNITS-1:0]           gather2_unit_valid,
  output logic [GATHER_UNITS-1:0][1:0]      gather2_unit_target,
  output logic [GATHER_UNITS-1:0][7:0][1:0] gather2_unit_byte,
  output logic [GATHER_UNITS-1:0][1:0]      gather2_unit_size_log,
  output logic [2:0]                        gather2_broadcast_valid,
  output logic [2:0][1:0]                   gather2_broadcast_byte,
  output logic [2:0][1:0]                   gather2_broadcast_size_log,
  output logic                              gather2_complete,
  output logic [2:0]                        gather2_zero,
  output logic [OPND_INFO_BITS-1:0]         gather2_info
);

  // LANE OFFSETS
  // The window register keeps the even register in its low half, so a window
  // based on an odd register is addressed 32 bytes further on.
  logic [2:0][7:0][5:0] lane_offset;

  for (genvar s = 0; s < 3; s++) begin : g_offset
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign lane_offset[s][lane] = {address_base_low[s][0], address_offset[s]} + address_pattern[s][lane];
    end
  end

  // READ STAGE REGISTERS
  logic [2:0]                   read_broadcast;
  logic [2:0][7:0][5:0]         read_lane_offset;
  logic [2:0][1:0]              read_size_log;
  logic [GATHER_UNITS-1:0]      read_unit_valid;
  logic [GATHER_UNITS-1:0][2:0] read_unit_source;
  logic                         read_complete;
  logic [2:0]                   read_zero;
  logic [OPND_INFO_BITS-1:0]    read_info;
  logic                         read_send;
  logic                         read_send_odd;
  logic [31:0]                  read_descriptor;
  logic                         read_load;
  logic                         read_clk;

  assign read_load = (|address_valid) | address_complete | address_send;

  grf_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_broadcast <= address_broadcast;
    read_lane_offset <= lane_offset;
    read_size_log <= address_size_log;
    read_unit_source <= address_unit_source;
    read_info <= address_info;
    read_send_odd <= address_base_low[0][0];
    read_descriptor <= address_descriptor;
    for (int s = 0; s < 3; s++) begin
      read_even_index[s] <= 2'((address_base_low[s] + 3'd1) >> 1);
      read_odd_index[s] <= address_base_low[s][2:1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 3'd0;
      read_unit_valid <= '0;
      read_complete <= 1'b0;
      read_zero <= 3'd0;
      read_send <= 1'b0;
    end else begin
      read_valid <= address_valid;
      read_unit_valid <= address_unit_valid;
      read_complete <= address_complete;
      read_zero <= address_zero;
      read_send <= address_send;
    end
  end

  // UNIT OFFSETS
  logic [GATHER_UNITS-1:0][7:0][5:0] unit_offset;
  logic [GATHER_UNITS-1:0][1:0]      unit_size_log;
  logic [GATHER_UNITS-1:0][1:0]      unit_target;

  always_comb begin
    unit_offset = '0;
    unit_size_log = '0;
    unit_target = '0;
    for (int u = 0; u < GATHER_UNITS; u++) begin
      for (int s = 0; s < 3; s++) begin
        if (read_unit_source[u][s]) begin
          unit_offset[u] = unit_offset[u] | read_lane_offset[s];
          unit_size_log[u] = unit_size_log[u] | read_size_log[s];
          unit_target[u] = unit_target[u] | 2'(s);
        end
      end
    end
  end

  // GATHER 1 REGISTERS
  logic [GATHER_UNITS-1:0][7:0][1:0] gather1_unit_byte;
  logic [GATHER_UNITS-1:0][1:0]      gather1_unit_size_log;
  logic [GATHER_UNITS-1:0][1:0]      gather1_unit_target;
  logic [2:0][1:0]                   gather1_broadcast_byte;
  logic [2:0][1:0]                   gather1_broadcast_size_log;
  logic                              gather1_complete;
  logic [2:0]                        gather1_zero;
  logic [OPND_INFO_BITS-1:0]         gather1_info;
  logic                              gather1_load;
  logic                              gather1_clk;

  assign gather1_load = (|read_valid) | read_complete | read_send;

  grf_clock_gate u_gather1_gate (
    .clk         (clk),
    .enable      (gather1_load),
    .test_enable (scan_en),
    .gated_clk   (gather1_clk)
  );

  always_ff @(posedge gather1_clk) begin
    gather1_unit_source <= read_unit_source;
    gather1_unit_size_log <= unit_size_log;
    gather1_unit_target <= unit_target;
    gather1_info <= read_info;
    gather1_send_odd <= read_send_odd;
    gather1_descriptor <= read_descriptor;
    gather1_broadcast_size_log <= read_size_log;
    for (int u = 0; u < GATHER_UNITS; u++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        gather1_unit_dword[u][lane] <= unit_offset[u][lane][5:2];
        gather1_unit_byte[u][lane] <= unit_offset[u][lane][1:0];
      end
    end
    for (int s = 0; s < 3; s++) begin
      gather1_broadcast_dword[s] <= read_lane_offset[s][0][5:2];
      gather1_broadcast_byte[s] <= read_lane_offset[s][0][1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather1_unit_valid <= '0;
      gather1_broadcast_valid <= 3'd0;
      gather1_complete <= 1'b0;
      gather1_zero <= 3'd0;
      gather1_send <= 1'b0;
    end else begin
      gather1_unit_valid <= read_unit_valid;
      gather1_broadcast_valid <= read_valid & read_broadcast;
      gather1_complete <= read_complete;
      gather1_zero <= read_zero;
      gather1_send <= read_send;
    end
  end

  // GATHER 2 REGISTERS
  logic gather2_load;
  logic gather2_clk;

  assign gather2_load = (|gather1_unit_valid) | (|gather1_broadcast_valid) | gather1_complete;

  grf_clock_gate u_gather2_gate (
    .clk         (clk),
    .enable      (gather2_load),
    .test_enable (scan_en),
    .gated_clk   (gather2_clk)
  );

  always_ff @(posedge gather2_clk) begin
    gather2_unit_target <= gather1_unit_target;
    gather2_unit_byte <= gather1_unit_byte;
    gather2_unit_size_log <= gather1_unit_size_log;
    gather2_broadcast_byte <= gather1_broadcast_byte;
    gather2_broadcast_size_log <= gather1_broadcast_size_log;
    gather2_info <= gather1_info;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather2_unit_valid <= '0;
      gather2_broadcast_valid <= 3'd0;
      gather2_complete <= 1'b0;
      gather2_zero <= 3'd0;
    end else begin
      gather2_unit_valid <= gather1_unit_valid;
      gather2_broadcast_valid <= gather1_broadcast_valid;
      gather2_complete <= gather1_complete;
      gather2_zero <= gather1_zero;
    end
  end

endmodule
