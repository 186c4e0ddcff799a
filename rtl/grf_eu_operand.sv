// Operand registers that drive the north pins, loaded source by source.
module grf_eu_operand
  import grf_pkg::*;
#(
  parameter int GATHER_UNITS = 2
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                output_rst_n,   // reset pin, for the valid
  input  logic                                scan_en,
  input  logic [GATHER_UNITS-1:0]             unit_valid,
  input  logic [GATHER_UNITS-1:0][1:0]        unit_target,
  input  logic [GATHER_UNITS-1:0][255:0]      unit_lanes,
  input  logic [2:0]                          broadcast_valid,
  input  logic [2:0][255:0]                   broadcast_lanes,
  input  logic [2:0]                          zero,
  input  logic                                complete,
  input  logic [OPND_INFO_BITS-1:0]           info,
  output logic                                opnd_valid,
  output logic [2:0][255:0]                   opnd_data,
  output logic [OPND_INFO_BITS-1:0]           opnd_info
);

  // SOURCE REGISTERS
  // A source read early in a pass loads here and holds until the pass completes.
  for (genvar s = 0; s < 3; s++) begin : g_source
    logic [GATHER_UNITS-1:0] unit_hit;
    logic [255:0]            next_data;
    logic                    load;
    logic                    gated_clk;

    always_comb begin
      next_data = broadcast_valid[s] ? broadcast_lanes[s] : 256'd0;
      for (int u = 0; u < GATHER_UNITS; u++) begin
        unit_hit[u] = unit_valid[u] & (unit_target[u] == 2'(s));
        next_data = next_data | (unit_lanes[u] & {256{unit_hit[u]}});
      end
    end

    assign load = (|unit_hit) | broadcast_valid[s] | zero[s];

    grf_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [255:0] data_q;

    always_ff @(posedge gated_clk) begin
      data_q <= next_data;
    end

    assign opnd_data[s] = data_q;
  end

  // VALID AND INFO
  always_ff @(posedge clk) begin
    if (!output_rst_n) begin
      opnd_valid <= 1'b0;
    end else begin
      opnd_valid <= complete;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      opnd_info <= '0;
    end else if (complete) begin
      opnd_info <= info;
    end
  end

endmodule
