// Register port on csr_clk: control register, identity and the register side of counter reads.
module grf_top_csr
  import grf_pkg::*;
#(
  parameter int GATHER_UNITS = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  // register port
  input  logic        csr_req,
  input  logic        csr_write,
  // Address bits 1:0 and write data bits 31:2 are ignored by every register.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic        csr_ack,
  output logic [31:0] csr_rdata,

  // compression enables, before synchronization
  output logic [1:0]  ctrl,

  // counter read handshake
  output logic        read_request,
  output logic [3:0]  read_address,
  input  logic        read_ack,          // core domain level
  input  logic [31:0] snapshot           // core domain, held while read_ack is high
);

  localparam logic [31:0] IDENTITY = CSR_ID_BASE | (32'(GATHER_UNITS) << 4);
  localparam logic [1:0] CTRL_RESET = 2'b11;

  logic [1:0] ctrl_q;
  logic ack_q;
  logic busy_q;                          // counter read in flight
  logic [3:0] address_q;
  logic [31:0] rdata_q;

  logic [5:0] word;
  logic is_ctrl;
  logic is_id;
  logic is_collapsed;
  logic is_broadcast;
  logic [3:0] counter_index;
  logic [31:0] read_value;
  logic start;
  logic counter_read;
  logic launch;
  logic direct;
  logic finish;
  logic release_ack;
  logic ack_seen;

  // DECODE
  assign word = csr_addr[7:2];
  assign is_ctrl = word == CSR_CTRL[7:2];
  assign is_id = word == CSR_ID[7:2];
  assign is_collapsed = (word >= CSR_COLLAPSED[7:2]) & (word < CSR_COLLAPSED[7:2] + 6'(EUS));
  assign is_broadcast = (word >= CSR_BROADCAST[7:2]) & (word < CSR_BROADCAST[7:2] + 6'(EUS));
  assign counter_index = is_broadcast ? 4'(word - CSR_BROADCAST[7:2] + 6'(EUS)) : 4'(word - CSR_COLLAPSED[7:2]);

  always_comb begin
    read_value = '0;
    if (is_ctrl) begin
      read_value[1:0] = ctrl_q;
    end
    if (is_id) begin
      read_value = IDENTITY;
    end
  end

  // HANDSHAKE
  grf_sync u_ack_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (read_ack),
    .data_out (ack_seen)
  );

  // A counter read waits until the acknowledge of the previous one is seen low.
  assign start = csr_req & !ack_q & !busy_q;
  assign counter_read = !csr_write & (is_collapsed | is_broadcast);
  assign launch = start & counter_read & !ack_seen;
  assign direct = start & !counter_read;
  assign finish = busy_q & ack_seen;
  assign release_ack = ack_q & !csr_req;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
      busy_q <= 1'b0;
      rdata_q <= '0;
    end else if (release_ack) begin
      ack_q <= 1'b0;
      rdata_q <= '0;
    end else if (finish) begin
      busy_q <= 1'b0;
      ack_q <= 1'b1;
      rdata_q <= snapshot;
    end else if (direct) begin
      ack_q <= 1'b1;
      rdata_q <= csr_write ? '0 : read_value;
    end else if (launch) begin
      busy_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      address_q <= counter_index;
    end
  end

  // CONTROL REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_q <= CTRL_RESET;
    end else if (direct && csr_write && is_ctrl) begin
      ctrl_q <= csr_wdata[1:0];
    end
  end

  // OUTPUTS
  assign csr_ack = ack_q;
  assign csr_rdata = rdata_q;
  assign ctrl = ctrl_q;
  assign read_request = busy_q;
  assign read_address = address_q;

endmodule
