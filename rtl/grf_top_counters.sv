// Collapse counters in the core domain and the core side of the counter-read handshake.
module grf_top_counters
  import grf_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // EU event strobes: bit 0 collapsed instruction, bit 1 broadcast pass
  input  logic [EUS-1:0][1:0] events,

  // read handshake with the register port
  input  logic                read_request,    // csr domain level
  input  logic [3:0]          read_address,    // held while the request is high
  output logic                read_ack,        // core domain level
  output logic [31:0]         snapshot         // held while the acknowledge is high
);

  localparam int COUNTERS = 2 * EUS;
  localparam int SEGMENTS = 4;
  localparam int SEGMENT_BITS = 8;

  logic [EUS-1:0][1:0] events_q;
  logic [COUNTERS-1:0] step;                               // COLLAPSED_0..5, then BROADCAST_0..5
  logic [COUNTERS-1:0][SEGMENTS-1:0][SEGMENT_BITS-1:0] count_q;
  logic [COUNTERS-1:0][SEGMENTS-1:1] carry_q;              // carry into a segment, not added yet
  logic [31:0] selected;
  logic selected_carry;
  logic request_seen;
  logic ack_q;
  logic [31:0] snapshot_q;
  logic capture;
  logic snapshot_clk;
  logic [3:0] settle_q;                                    // cycles since reset, up to 8
  logic settled;

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events_q <= '0;
    end else begin
      events_q <= events;
    end
  end

  always_comb begin
    for (int eu = 0; eu < EUS; eu++) begin
      step[eu] = events_q[eu][0];
      step[EUS + eu] = events_q[eu][1];
    end
  end

  // COUNTERS
  // Each counter is four 8-bit segments with a registered carry between them, so no increment is longer
  // than eight bits. A carry ripples up one segment a cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
      carry_q <= '0;
    end else begin
      for (int index = 0; index < COUNTERS; index++) begin
        count_q[index][0] <= count_q[index][0] + SEGMENT_BITS'(step[index]);
        carry_q[index][1] <= step[index] & (&count_q[index][0]);
        for (int segment = 1; segment < SEGMENTS; segment++) begin
          count_q[index][segment] <= count_q[index][segment] + SEGMENT_BITS'(carry_q[index][segment]);
        end
        for (int segment = 2; segment < SEGMENTS; segment++) begin
          carry_q[index][segment] <= carry_q[index][segment - 1] & (&count_q[index][segment - 1]);
        end
      end
    end
  end

  // READ SELECT
  always_comb begin
    selected = '0;
    selected_carry = 1'b0;
    for (int index = 0; index < COUNTERS; index++) begin
      selected = selected | ({32{read_address == 4'(index)}} & count_q[index]);
      selected_carry = selected_carry | ((read_address == 4'(index)) & (|carry_q[index]));
    end
  end

  // READ HANDSHAKE
  grf_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (read_request),
    .data_out (request_seen)
  );

  // An acknowledge raised before a core reset can still be crossing after it, and the register side then
  // takes the snapshot on it. No snapshot is taken for eight cycles after reset, so the snapshot holds.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_q <= '0;
    end else if (!settle_q[3]) begin
      settle_q <= settle_q + 4'd1;
    end
  end

  assign settled = settle_q[3];

  // The snapshot is taken on the edge that raises the acknowledge. It waits while the addressed counter has
  // a carry in flight, at most three cycles, because the counter then reads low by that carry.
  assign capture = request_seen & !ack_q & !selected_carry & settled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= request_seen & (ack_q | (!selected_carry & settled));
    end
  end

  grf_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_q <= selected;
  end

  assign read_ack = ack_q;
  assign snapshot = snapshot_q;

endmodule
