// Send collector at the south centre: request counts, data-port credits, grants and the output register.
module grf_top_send
  import grf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  link,

  // data port
  input  logic                  snd_credit,
  output logic                  snd_valid,
  output logic [2:0]            snd_eu,
  output logic [31:0]           snd_desc,
  output logic [2*REG_BITS-1:0] snd_data,

  // relays
  input  logic [EUS-1:0]        request,
  output logic [EUS-1:0]        grant,
  input  logic                  west_valid,
  input  logic [2:0]            west_eu,
  input  logic [31:0]           west_desc,
  input  logic [2*REG_BITS-1:0] west_data,
  input  logic                  east_valid,
  input  logic [2:0]            east_eu,
  input  logic [31:0]           east_desc,
  input  logic [2*REG_BITS-1:0] east_data
);

  localparam logic [3:0] CREDIT_MAX = 4'd15;

  logic [EUS-1:0][1:0] waiting_q;          // requests not yet granted, at most SEND_DEPTH
  logic [3:0] credits_q;                   // data-port credits
  logic [2:0] last_q;                      // EU granted last
  logic [EUS-1:0] grant_q;
  logic valid_q;
  logic [2:0] eu_q;
  logic [31:0] desc_q;
  logic [2*REG_BITS-1:0] data_q;

  logic [EUS-1:0] eligible;
  logic [EUS-1:0] grant_next;
  logic [2:0] granted_eu;
  logic granted;
  logic credit_accept;

  // ROUND-ROBIN GRANT
  // EUs after the one granted last go first, then the search wraps to EU0. A grant needs a credit.
  always_comb begin
    for (int eu = 0; eu < EUS; eu++) begin
      eligible[eu] = (waiting_q[eu] != 2'd0) & (credits_q != 4'd0);
    end
  end

  always_comb begin
    grant_next = '0;
    granted_eu = last_q;
    granted = 1'b0;
    for (int eu = 0; eu < EUS; eu++) begin
      if (!granted && eligible[eu] && (3'(eu) > last_q)) begin
        grant_next[eu] = 1'b1;
        granted_eu = 3'(eu);
        granted = 1'b1;
      end
    end
    for (int eu = 0; eu < EUS; eu++) begin
      if (!granted && eligible[eu]) begin
        grant_next[eu] = 1'b1;
        granted_eu = 3'(eu);
        granted = 1'b1;
      end
    end
  end

  // REQUEST COUNTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_q <= '0;
    end else begin
      for (int eu = 0; eu < EUS; eu++) begin
        waiting_q[eu] <= waiting_q[eu] + {1'b0, request[eu]} - {1'b0, grant_next[eu]};
      end
    end
  end

  // CREDITS
  // A credit pulse is taken only while the link is up, and dropped when the count is full.
  assign credit_accept = snd_credit & link & ((credits_q != CREDIT_MAX) | granted);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_q <= 4'd0;
      last_q <= 3'(EUS - 1);
      grant_q <= '0;
    end else begin
      credits_q <= credits_q + {3'd0, credit_accept} - {3'd0, granted};
      last_q <= granted_eu;
      grant_q <= grant_next;
    end
  end

  // OUTPUT REGISTER
  // The side registers hold their data between payloads, so the merge masks each side with its valid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= west_valid | east_valid;
    end
  end

  always_ff @(posedge clk) begin
    eu_q <= ({3{west_valid}} & west_eu) | ({3{east_valid}} & east_eu);
    desc_q <= ({32{west_valid}} & west_desc) | ({32{east_valid}} & east_desc);
    data_q <= ({2*REG_BITS{west_valid}} & west_data) | ({2*REG_BITS{east_valid}} & east_data);
  end

  assign grant = grant_q;
  assign snd_valid = valid_q;
  assign snd_eu = eu_q;
  assign snd_desc = desc_q;
  assign snd_data = data_q;

endmodule
