// Cluster top holding the six EU partitions and the logic they share.
module grf_top
  import grf_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                     core_clk,
  input  logic                     fab_clk,
  input  logic                     csr_clk,
  input  logic                     core_rst_n,
  input  logic                     fab_rst_n,
  input  logic                     csr_rst_n,

  // EU0
  input  logic                     eu0_disp_valid,
  input  logic [127:0]             eu0_disp_data,
  output logic                     eu0_disp_ready,
  output logic                     eu0_opnd_valid,
  output logic [255:0]             eu0_opnd_data0,
  output logic [255:0]             eu0_opnd_data1,
  output logic [255:0]             eu0_opnd_data2,
  output logic [33:0]              eu0_opnd_info,
  input  logic                     eu0_opnd_credit,
  input  logic                     eu0_res_valid,
  input  logic [255:0]             eu0_res_data,
  input  logic [31:0]              eu0_res_info,
  output logic                     eu0_res_credit,
  output logic                     eu0_res_link,

  // EU1
  input  logic                     eu1_disp_valid,
  input  logic [127:0]             eu1_disp_data,
  output logic                     eu1_disp_ready,
  output logic                     eu1_opnd_valid,
  output logic [255:0]             eu1_opnd_data0,
  output logic [255:0]             eu1_opnd_data1,
  output logic [255:0]             eu1_opnd_data2,
  output logic [33:0]              eu1_opnd_info,
  input  logic                     eu1_opnd_credit,
  input  logic                     eu1_res_valid,
  input  logic [255:0]             eu1_res_data,
  input  logic [31:0]              eu1_res_info,
  output logic                     eu1_res_credit,
  output logic                     eu1_res_link,

  // EU2
  input  logic                     eu2_disp_valid,
  input  logic [127:0]             eu2_disp_data,
  output logic                     eu2_disp_ready,
  output logic                     eu2_opnd_valid,
  output logic [255:0]             eu2_opnd_data0,
  output logic [255:0]             eu2_opnd_data1,
  output logic [255:0]             eu2_opnd_data2,
  output logic [33:0]              eu2_opnd_info,
  input  logic                     eu2_opnd_credit,
  input  logic                     eu2_res_valid,
  input  logic [255:0]             eu2_res_data,
  input  logic [31:0]              eu2_res_info,
  output logic                     eu2_res_credit,
  output logic                     eu2_res_link,

  // EU3
  input  logic                     eu3_disp_valid,
  input  logic [127:0]             eu3_disp_data,
  output logic                     eu3_disp_ready,
  output logic                     eu3_opnd_valid,
  output logic [255:0]             eu3_opnd_data0,
  output logic [255:0]             eu3_opnd_data1,
  output logic [255:0]             eu3_opnd_data2,
  output logic [33:0]              eu3_opnd_info,
  input  logic                     eu3_opnd_credit,
  input  logic                     eu3_res_valid,
  input  logic [255:0]             eu3_res_data,
  input  logic [31:0]              eu3_res_info,
  output logic                     eu3_res_credit,
  output logic                     eu3_res_link,

  // EU4
  input  logic                     eu4_disp_valid,
  input  logic [127:0]             eu4_disp_data,
  output logic                     eu4_disp_ready,
  output logic                     eu4_opnd_valid,
  output logic [255:0]             eu4_opnd_data0,
  output logic [255:0]             eu4_opnd_data1,
  output logic [255:0]             eu4_opnd_data2,
  output logic [33:0]              eu4_opnd_info,
  input  logic                     eu4_opnd_credit,
  input  logic                     eu4_res_valid,
  input  logic [255:0]             eu4_res_data,
  input  logic [31:0]              eu4_res_info,
  output logic                     eu4_res_credit,
  output logic                     eu4_res_link,

  // EU5
  input  logic                     eu5_disp_valid,
  input  logic [127:0]             eu5_disp_data,
  output logic                     eu5_disp_ready,
  output logic                     eu5_opnd_valid,
  output logic [255:0]             eu5_opnd_data0,
  output logic [255:0]             eu5_opnd_data1,
  output logic [255:0]             eu5_opnd_data2,
  output logic [33:0]              eu5_opnd_info,
  input  logic                     eu5_opnd_credit,
  input  logic                     eu5_res_valid,
  input  logic [255:0]             eu5_res_data,
  input  logic [31:0]              eu5_res_info,
  output logic                     eu5_res_credit,
  output logic                     eu5_res_link,

  // MESSAGE RETURN
  input  logic                     ret_valid,
  input  logic [2:0]               ret_eu,
  input  logic [1:0]               ret_thread,
  input  logic [6:0]               ret_reg,
  input  logic [511:0]             ret_data,
  output logic [5:0]               ret_credit,
  output logic                     ret_link,

  // SEND PAYLOAD
  output logic                     snd_valid,
  output logic [2:0]               snd_eu,
  output logic [31:0]              snd_desc,
  output logic [511:0]             snd_data,
  output logic                     snd_link,
  input  logic                     snd_credit,

  // FABRIC
  input  logic [575:0]             fab_in,
  output logic [575:0]             fab_out,

  // REGISTER PORT
  input  logic                     csr_req,
  input  logic                     csr_write,
  input  logic [7:0]               csr_addr,
  input  logic [31:0]              csr_wdata,
  output logic                     csr_ack,
  output logic [31:0]              csr_rdata,

  // TEST
  input  logic                     scan_en,
  input  logic                     scan_mode,
  // Chains 8 to 11 are the top's own and are stitched after synthesis.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]              scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [11:0]              scan_out
);

  // Must match the default of grf_eu, which is built with no override.
  localparam int GATHER_UNITS = 2;

  // RESETS
  logic core_reset_n;
  logic fab_reset_n;
  logic csr_reset_n;

  // DISPATCH
  logic [EUS-1:0] forward_valid;                   // skid buffer to first relay
  logic [EUS-1:0][INSN_BITS-1:0] forward_data;
  logic [EUS-1:0] forward_credit;
  logic [5:3] middle_valid;                        // first to second relay
  logic [5:3][INSN_BITS-1:0] middle_data;
  logic [5:3] middle_credit;
  logic [EUS-1:0] eu_disp_valid;
  logic [EUS-1:0][INSN_BITS-1:0] eu_disp_data;
  logic [EUS-1:0] eu_disp_credit;

  // MESSAGE RETURN
  logic [EUS-1:0] return_valid;                    // centre register to relays
  logic [1:0] return_thread;
  logic [6:0] return_reg;
  logic [2*REG_BITS-1:0] return_data;
  logic [EUS-1:0] return_credit;
  logic [EUS-1:0] eu_ret_valid;
  logic [EUS-1:0][1:0] eu_ret_thread;
  logic [EUS-1:0][6:0] eu_ret_reg;
  logic [EUS-1:0][2*REG_BITS-1:0] eu_ret_data;
  logic [EUS-1:0] eu_ret_credit;

  // SEND
  logic [EUS-1:0] send_request;                    // relays to collector
  logic [EUS-1:0] send_grant;
  logic [EUS-1:0] chain_valid;                     // relay N's merge output
  logic [EUS-1:0][2:0] chain_eu;
  logic [EUS-1:0][31:0] chain_desc;
  logic [EUS-1:0][2*REG_BITS-1:0] chain_data;
  logic [EUS-1:0] eu_snd_req;
  logic [EUS-1:0] eu_snd_gnt;
  logic [EUS-1:0] eu_snd_valid;
  logic [EUS-1:0][31:0] eu_snd_desc;
  logic [EUS-1:0][2*REG_BITS-1:0] eu_snd_data;

  // FABRIC
  logic [FABRIC_BITS-1:0] fabric_middle;

  // REGISTER PORT AND COUNTERS
  logic [1:0] ctrl;
  logic [1:0] cmp_enable;
  logic read_request;
  logic [3:0] read_address;
  logic read_ack;
  logic [31:0] snapshot;
  logic [EUS-1:0][1:0] eu_cmp_event;

  // SCAN
  logic [EUS:0][7:0] scan_chain;                   // EU chains 0 to 7, west to east

  // RESET SYNCHRONIZERS
  grf_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_pin_n (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (core_reset_n)
  );

  grf_reset_sync u_fab_reset_sync (
    .clk       (fab_clk),
    .rst_pin_n (fab_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (fab_reset_n)
  );

  grf_reset_sync u_csr_reset_sync (
    .clk       (csr_clk),
    .rst_pin_n (csr_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (csr_reset_n)
  );

  // DISPATCH, WEST EDGE
  grf_top_dispatch u_dispatch0 (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .in_valid  (eu0_disp_valid),
    .in_data   (eu0_disp_data),
    .in_ready  (eu0_disp_ready),
    .out_valid (forward_valid[0]),
    .out_data  (forward_data[0]),
    .credit    (forward_credit[0])
  );

  grf_top_dispatch u_dispatch1 (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .in_valid  (eu1_disp_valid),
    .in_data   (eu1_disp_data),
    .in_ready  (eu1_disp_ready),
    .out_valid (forward_valid[1]),
    .out_data  (forward_data[1]),
    .credit    (forward_credit[1])
  );

  grf_top_dispatch u_dispatch2 (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .in_valid  (eu2_disp_valid),
    .in_data   (eu2_disp_data),
    .in_ready  (eu2_disp_ready),
    .out_valid (forward_valid[2]),
    .out_data  (forward_data[2]),
    .credit    (forward_credit[2])
  );

  grf_top_dispatch u_dispatch3 (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .in_valid  (eu3_disp_valid),
    .in_data   (eu3_disp_data),
    .in_ready  (eu3_disp_ready),
    .out_valid (forward_valid[3]),
    .out_data  (forward_data[3]),
    .credit    (forward_credit[3])
  );

  grf_top_dispatch u_dispatch4 (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .in_valid  (eu4_disp_valid),
    .in_data   (eu4_disp_data),
    .in_ready  (eu4_disp_ready),
    .out_valid (forward_valid[4]),
    .out_data  (forward_data[4]),
    .credit    (forward_credit[4])
  );

  grf_top_dispatch u_dispatch5 (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .in_valid  (eu5_disp_valid),
    .in_data   (eu5_disp_data),
    .in_ready  (eu5_disp_ready),
    .out_valid (forward_valid[5]),
    .out_data  (forward_data[5]),
    .credit    (forward_credit[5])
  );

  // DISPATCH RELAYS
  // EU0 to EU2 are one relay stage from the west edge and EU3 to EU5 two, the credits alike.
  grf_top_dispatch_relay u_dispatch0_relay0 (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .in_valid   (forward_valid[0]),
    .in_data    (forward_data[0]),
    .out_valid  (eu_disp_valid[0]),
    .out_data   (eu_disp_data[0]),
    .credit_in  (eu_disp_credit[0]),
    .credit_out (forward_credit[0])
  );

  grf_top_dispatch_relay u_dispatch1_relay0 (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .in_valid   (forward_valid[1]),
    .in_data    (forward_data[1]),
    .out_valid  (eu_disp_valid[1]),
    .out_data   (eu_disp_data[1]),
    .credit_in  (eu_disp_credit[1]),
    .credit_out (forward_credit[1])
  );

  grf_top_dispatch_relay u_dispatch2_relay0 (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .in_valid   (forward_valid[2]),
    .in_data    (forward_data[2]),
    .out_valid  (eu_disp_valid[2]),
    .out_data   (eu_disp_data[2]),
    .credit_in  (eu_disp_credit[2]),
    .credit_out (forward_credit[2])
  );

  grf_top_dispatch_relay u_dispatch3_relay0 (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .in_valid   (forward_valid[3]),
    .in_data    (forward_data[3]),
    .out_valid  (middle_valid[3]),
    .out_data   (middle_data[3]),
    .credit_in  (middle_credit[3]),
    .credit_out (forward_credit[3])
  );

  grf_top_dispatch_relay u_dispatch3_relay1 (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .in_valid   (middle_valid[3]),
    .in_data    (middle_data[3]),
    .out_valid  (eu_disp_valid[3]),
    .out_data   (eu_disp_data[3]),
    .credit_in  (eu_disp_credit[3]),
    .credit_out (middle_credit[3])
  );

  grf_top_dispatch_relay u_dispatch4_relay0 (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .in_valid   (forward_valid[4]),
    .in_data    (forward_data[4]),
    .out_valid  (middle_valid[4]),
    .out_data   (middle_data[4]),
    .credit_in  (middle_credit[4]),
    .credit_out (forward_credit[4])
  );

  grf_top_dispatch_relay u_dispatch4_relay1 (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .in_valid   (middle_valid[4]),
    .in_data    (middle_data[4]),
    .out_valid  (eu_disp_valid[4]),
    .out_data   (eu_disp_data[4]),
    .credit_in  (eu_disp_credit[4]),
    .credit_out (middle_credit[4])
  );

  grf_top_dispatch_relay u_dispatch5_relay0 (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .in_valid   (forward_valid[5]),
    .in_data    (forward_data[5]),
    .out_valid  (middle_valid[5]),
    .out_data   (middle_data[5]),
    .credit_in  (middle_credit[5]),
    .credit_out (forward_credit[5])
  );

  grf_top_dispatch_relay u_dispatch5_relay1 (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .in_valid   (middle_valid[5]),
    .in_data    (middle_data[5]),
    .out_valid  (eu_disp_valid[5]),
    .out_data   (eu_disp_data[5]),
    .credit_in  (eu_disp_credit[5]),
    .credit_out (middle_credit[5])
  );

  // MESSAGE RETURN
  grf_top_link u_ret_link (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .link  (ret_link)
  );

  grf_top_return u_return (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .link       (ret_link),
    .ret_valid  (ret_valid),
    .ret_eu     (ret_eu),
    .ret_thread (ret_thread),
    .ret_reg    (ret_reg),
    .ret_data   (ret_data),
    .ret_credit (ret_credit),
    .out_valid  (return_valid),
    .out_thread (return_thread),
    .out_reg    (return_reg),
    .out_data   (return_data),
    .credit_in  (return_credit)
  );

  // Each EU has its own relay register part way along the spine, so that neither wire segment of the
  // 512-bit bus outgrows a cycle.
  grf_top_return_relay u_return_relay0 (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .in_valid   (return_valid[0]),
    .in_thread  (return_thread),
    .in_reg     (return_reg),
    .in_data    (return_data),
    .credit_out (return_credit[0]),
    .eu_valid   (eu_ret_valid[0]),
    .eu_thread  (eu_ret_thread[0]),
    .eu_reg     (eu_ret_reg[0]),
    .eu_data    (eu_ret_data[0]),
    .eu_credit  (eu_ret_credit[0])
  );

  grf_top_return_relay u_return_relay1 (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .in_valid   (return_valid[1]),
    .in_thread  (return_thread),
    .in_reg     (return_reg),
    .in_data    (return_data),
    .credit_out (return_credit[1]),
    .eu_valid   (eu_ret_valid[1]),
    .eu_thread  (eu_ret_thread[1]),
    .eu_reg     (eu_ret_reg[1]),
    .eu_data    (eu_ret_data[1]),
    .eu_credit  (eu_ret_credit[1])
  );

  grf_top_return_relay u_return_relay2 (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .in_valid   (return_valid[2]),
    .in_thread  (return_thread),
    .in_reg     (return_reg),
    .in_data    (return_data),
    .credit_out (return_credit[2]),
    .eu_valid   (eu_ret_valid[2]),
    .eu_thread  (eu_ret_thread[2]),
    .eu_reg     (eu_ret_reg[2]),
    .eu_data    (eu_ret_data[2]),
    .eu_credit  (eu_ret_credit[2])
  );

  grf_top_return_relay u_return_relay3 (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .in_valid   (return_valid[3]),
    .in_thread  (return_thread),
    .in_reg     (return_reg),
    .in_data    (return_data),
    .credit_out (return_credit[3]),
    .eu_valid   (eu_ret_valid[3]),
    .eu_thread  (eu_ret_thread[3]),
    .eu_reg     (eu_ret_reg[3]),
    .eu_data    (eu_ret_data[3]),
    .eu_credit  (eu_ret_credit[3])
  );

  grf_top_return_relay u_return_relay4 (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .in_valid   (return_valid[4]),
    .in_thread  (return_thread),
    .in_reg     (return_reg),
    .in_data    (return_data),
    .credit_out (return_credit[4]),
    .eu_valid   (eu_ret_valid[4]),
    .eu_thread  (eu_ret_thread[4]),
    .eu_reg     (eu_ret_reg[4]),
    .eu_data    (eu_ret_data[4]),
    .eu_credit  (eu_ret_credit[4])
  );

  grf_top_return_relay u_return_relay5 (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .in_valid   (return_valid[5]),
    .in_thread  (return_thread),
    .in_reg     (return_reg),
    .in_data    (return_data),
    .credit_out (return_credit[5]),
    .eu_valid   (eu_ret_valid[5]),
    .eu_thread  (eu_ret_thread[5]),
    .eu_reg     (eu_ret_reg[5]),
    .eu_data    (eu_ret_data[5]),
    .eu_credit  (eu_ret_credit[5])
  );

  // SEND PAYLOAD
  grf_top_link u_snd_link (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .link  (snd_link)
  );

  grf_top_send u_send (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .link       (snd_link),
    .snd_credit (snd_credit),
    .snd_valid  (snd_valid),
    .snd_eu     (snd_eu),
    .snd_desc   (snd_desc),
    .snd_data   (snd_data),
    .request    (send_request),
    .grant      (send_grant),
    .west_valid (chain_valid[2]),
    .west_eu    (chain_eu[2]),
    .west_desc  (chain_desc[2]),
    .west_data  (chain_data[2]),
    .east_valid (chain_valid[3]),
    .east_eu    (chain_eu[3]),
    .east_desc  (chain_desc[3]),
    .east_data  (chain_data[3])
  );

  // Each side's merge chain starts at its outer EU (EU0 in the west, EU5 in the east) and ends at the
  // collector.
  grf_top_send_relay #(
    .EU (0)
  ) u_send_relay0 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .request     (send_request[0]),
    .grant       (send_grant[0]),
    .chain_valid (1'b0),
    .chain_eu    ('0),
    .chain_desc  ('0),
    .chain_data  ('0),
    .out_valid   (chain_valid[0]),
    .out_eu      (chain_eu[0]),
    .out_desc    (chain_desc[0]),
    .out_data    (chain_data[0]),
    .eu_request  (eu_snd_req[0]),
    .eu_grant    (eu_snd_gnt[0]),
    .eu_valid    (eu_snd_valid[0]),
    .eu_desc     (eu_snd_desc[0]),
    .eu_data     (eu_snd_data[0])
  );

  grf_top_send_relay #(
    .EU (1)
  ) u_send_relay1 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .request     (send_request[1]),
    .grant       (send_grant[1]),
    .chain_valid (chain_valid[0]),
    .chain_eu    (chain_eu[0]),
    .chain_desc  (chain_desc[0]),
    .chain_data  (chain_data[0]),
    .out_valid   (chain_valid[1]),
    .out_eu      (chain_eu[1]),
    .out_desc    (chain_desc[1]),
    .out_data    (chain_data[1]),
    .eu_request  (eu_snd_req[1]),
    .eu_grant    (eu_snd_gnt[1]),
    .eu_valid    (eu_snd_valid[1]),
    .eu_desc     (eu_snd_desc[1]),
    .eu_data     (eu_snd_data[1])
  );

  grf_top_send_relay #(
    .EU (2)
  ) u_send_relay2 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .request     (send_request[2]),
    .grant       (send_grant[2]),
    .chain_valid (chain_valid[1]),
    .chain_eu    (chain_eu[1]),
    .chain_desc  (chain_desc[1]),
    .chain_data  (chain_data[1]),
    .out_valid   (chain_valid[2]),
    .out_eu      (chain_eu[2]),
    .out_desc    (chain_desc[2]),
    .out_data    (chain_data[2]),
    .eu_request  (eu_snd_req[2]),
    .eu_grant    (eu_snd_gnt[2]),
    .eu_valid    (eu_snd_valid[2]),
    .eu_desc     (eu_snd_desc[2]),
    .eu_data     (eu_snd_data[2])
  );

  grf_top_send_relay #(
    .EU (5)
  ) u_send_relay5 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .request     (send_request[5]),
    .grant       (send_grant[5]),
    .chain_valid (1'b0),
    .chain_eu    ('0),
    .chain_desc  ('0),
    .chain_data  ('0),
    .out_valid   (chain_valid[5]),
    .out_eu      (chain_eu[5]),
    .out_desc    (chain_desc[5]),
    .out_data    (chain_data[5]),
    .eu_request  (eu_snd_req[5]),
    .eu_grant    (eu_snd_gnt[5]),
    .eu_valid    (eu_snd_valid[5]),
    .eu_desc     (eu_snd_desc[5]),
    .eu_data     (eu_snd_data[5])
  );

  grf_top_send_relay #(
    .EU (4)
  ) u_send_relay4 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .request     (send_request[4]),
    .grant       (send_grant[4]),
    .chain_valid (chain_valid[5]),
    .chain_eu    (chain_eu[5]),
    .chain_desc  (chain_desc[5]),
    .chain_data  (chain_data[5]),
    .out_valid   (chain_valid[4]),
    .out_eu      (chain_eu[4]),
    .out_desc    (chain_desc[4]),
    .out_data    (chain_data[4]),
    .eu_request  (eu_snd_req[4]),
    .eu_grant    (eu_snd_gnt[4]),
    .eu_valid    (eu_snd_valid[4]),
    .eu_desc     (eu_snd_desc[4]),
    .eu_data     (eu_snd_data[4])
  );

  grf_top_send_relay #(
    .EU (3)
  ) u_send_relay3 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .request     (send_request[3]),
    .grant       (send_grant[3]),
    .chain_valid (chain_valid[4]),
    .chain_eu    (chain_eu[4]),
    .chain_desc  (chain_desc[4]),
    .chain_data  (chain_data[4]),
    .out_valid   (chain_valid[3]),
    .out_eu      (chain_eu[3]),
    .out_desc    (chain_desc[3]),
    .out_data    (chain_data[3]),
    .eu_request  (eu_snd_req[3]),
    .eu_grant    (eu_snd_gnt[3]),
    .eu_valid    (eu_snd_valid[3]),
    .eu_desc     (eu_snd_desc[3]),
    .eu_data     (eu_snd_data[3])
  );

  // FABRIC
  // The stages are placed at a quarter and three quarters of the die width.
  grf_top_fabric_stage u_fabric_stage0 (
    .clk      (fab_clk),
    .rst_n    (fab_reset_n),
    .data_in  (fab_in),
    .data_out (fabric_middle)
  );

  grf_top_fabric_stage u_fabric_stage1 (
    .clk      (fab_clk),
    .rst_n    (fab_reset_n),
    .data_in  (fabric_middle),
    .data_out (fab_out)
  );

  // REGISTER PORT
  grf_top_csr #(
    .GATHER_UNITS (GATHER_UNITS)
  ) u_csr (
    .clk          (csr_clk),
    .rst_n        (csr_reset_n),
    .csr_req      (csr_req),
    .csr_write    (csr_write),
    .csr_addr     (csr_addr),
    .csr_wdata    (csr_wdata),
    .csr_ack      (csr_ack),
    .csr_rdata    (csr_rdata),
    .ctrl         (ctrl),
    .read_request (read_request),
    .read_address (read_address),
    .read_ack     (read_ack),
    .snapshot     (snapshot)
  );

  // Each enable crosses on its own, so the EUs may see a CTRL write take effect one bit at a time.
  grf_sync #(
    .RESET_VALUE (1'b1)
  ) u_enable_sync0 (
    .clk      (core_clk),
    .rst_n    (core_reset_n),
    .data_in  (ctrl[0]),
    .data_out (cmp_enable[0])
  );

  grf_sync #(
    .RESET_VALUE (1'b1)
  ) u_enable_sync1 (
    .clk      (core_clk),
    .rst_n    (core_reset_n),
    .data_in  (ctrl[1]),
    .data_out (cmp_enable[1])
  );

  // COLLAPSE COUNTERS
  grf_top_counters u_counters (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .events       (eu_cmp_event),
    .read_request (read_request),
    .read_address (read_address),
    .read_ack     (read_ack),
    .snapshot     (snapshot)
  );

  // EU PARTITIONS
  grf_eu u_eu0 (
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .disp_valid  (eu_disp_valid[0]),
    .disp_data   (eu_disp_data[0]),
    .disp_credit (eu_disp_credit[0]),
    .opnd_valid  (eu0_opnd_valid),
    .opnd_data0  (eu0_opnd_data0),
    .opnd_data1  (eu0_opnd_data1),
    .opnd_data2  (eu0_opnd_data2),
    .opnd_info   (eu0_opnd_info),
    .opnd_credit (eu0_opnd_credit),
    .res_valid   (eu0_res_valid),
    .res_data    (eu0_res_data),
    .res_info    (eu0_res_info),
    .res_credit  (eu0_res_credit),
    .res_link    (eu0_res_link),
    .ret_valid   (eu_ret_valid[0]),
    .ret_thread  (eu_ret_thread[0]),
    .ret_reg     (eu_ret_reg[0]),
    .ret_data    (eu_ret_data[0]),
    .ret_credit  (eu_ret_credit[0]),
    .snd_req     (eu_snd_req[0]),
    .snd_gnt     (eu_snd_gnt[0]),
    .snd_valid   (eu_snd_valid[0]),
    .snd_desc    (eu_snd_desc[0]),
    .snd_data    (eu_snd_data[0]),
    .cmp_enable  (cmp_enable),
    .cmp_event   (eu_cmp_event[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_chain[0]),
    .scan_out    (scan_chain[1])
  );

  grf_eu u_eu1 (
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .disp_valid  (eu_disp_valid[1]),
    .disp_data   (eu_disp_data[1]),
    .disp_credit (eu_disp_credit[1]),
    .opnd_valid  (eu1_opnd_valid),
    .opnd_data0  (eu1_opnd_data0),
    .opnd_data1  (eu1_opnd_data1),
    .opnd_data2  (eu1_opnd_data2),
    .opnd_info   (eu1_opnd_info),
    .opnd_credit (eu1_opnd_credit),
    .res_valid   (eu1_res_valid),
    .res_data    (eu1_res_data),
    .res_info    (eu1_res_info),
    .res_credit  (eu1_res_credit),
    .res_link    (eu1_res_link),
    .ret_valid   (eu_ret_valid[1]),
    .ret_thread  (eu_ret_thread[1]),
    .ret_reg     (eu_ret_reg[1]),
    .ret_data    (eu_ret_data[1]),
    .ret_credit  (eu_ret_credit[1]),
    .snd_req     (eu_snd_req[1]),
    .snd_gnt     (eu_snd_gnt[1]),
    .snd_valid   (eu_snd_valid[1]),
    .snd_desc    (eu_snd_desc[1]),
    .snd_data    (eu_snd_data[1]),
    .cmp_enable  (cmp_enable),
    .cmp_event   (eu_cmp_event[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_chain[1]),
    .scan_out    (scan_chain[2])
  );

  grf_eu u_eu2 (
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .disp_valid  (eu_disp_valid[2]),
    .disp_data   (eu_disp_data[2]),
    .disp_credit (eu_disp_credit[2]),
    .opnd_valid  (eu2_opnd_valid),
    .opnd_data0  (eu2_opnd_data0),
    .opnd_data1  (eu2_opnd_data1),
    .opnd_data2  (eu2_opnd_data2),
    .opnd_info   (eu2_opnd_info),
    .opnd_credit (eu2_opnd_credit),
    .res_valid   (eu2_res_valid),
    .res_data    (eu2_res_data),
    .res_info    (eu2_res_info),
    .res_credit  (eu2_res_credit),
    .res_link    (eu2_res_link),
    .ret_valid   (eu_ret_valid[2]),
    .ret_thread  (eu_ret_thread[2]),
    .ret_reg     (eu_ret_reg[2]),
    .ret_data    (eu_ret_data[2]),
    .ret_credit  (eu_ret_credit[2]),
    .snd_req     (eu_snd_req[2]),
    .snd_gnt     (eu_snd_gnt[2]),
    .snd_valid   (eu_snd_valid[2]),
    .snd_desc    (eu_snd_desc[2]),
    .snd_data    (eu_snd_data[2]),
    .cmp_enable  (cmp_enable),
    .cmp_event   (eu_cmp_event[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_chain[2]),
    .scan_out    (scan_chain[3])
  );

  grf_eu u_eu3 (
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .disp_valid  (eu_disp_valid[3]),
    .disp_data   (eu_disp_data[3]),
    .disp_credit (eu_disp_credit[3]),
    .opnd_valid  (eu3_opnd_valid),
    .opnd_data0  (eu3_opnd_data0),
    .opnd_data1  (eu3_opnd_data1),
    .opnd_data2  (eu3_opnd_data2),
    .opnd_info   (eu3_opnd_info),
    .opnd_credit (eu3_opnd_credit),
    .res_valid   (eu3_res_valid),
    .res_data    (eu3_res_data),
    .res_info    (eu3_res_info),
    .res_credit  (eu3_res_credit),
    .res_link    (eu3_res_link),
    .ret_valid   (eu_ret_valid[3]),
    .ret_thread  (eu_ret_thread[3]),
    .ret_reg     (eu_ret_reg[3]),
    .ret_data    (eu_ret_data[3]),
    .ret_credit  (eu_ret_credit[3]),
    .snd_req     (eu_snd_req[3]),
    .snd_gnt     (eu_snd_gnt[3]),
    .snd_valid   (eu_snd_valid[3]),
    .snd_desc    (eu_snd_desc[3]),
    .snd_data    (eu_snd_data[3]),
    .cmp_enable  (cmp_enable),
    .cmp_event   (eu_cmp_event[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_chain[3]),
    .scan_out    (scan_chain[4])
  );

  grf_eu u_eu4 (
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .disp_valid  (eu_disp_valid[4]),
    .disp_data   (eu_disp_data[4]),
    .disp_credit (eu_disp_credit[4]),
    .opnd_valid  (eu4_opnd_valid),
    .opnd_data0  (eu4_opnd_data0),
    .opnd_data1  (eu4_opnd_data1),
    .opnd_data2  (eu4_opnd_data2),
    .opnd_info   (eu4_opnd_info),
    .opnd_credit (eu4_opnd_credit),
    .res_valid   (eu4_res_valid),
    .res_data    (eu4_res_data),
    .res_info    (eu4_res_info),
    .res_credit  (eu4_res_credit),
    .res_link    (eu4_res_link),
    .ret_valid   (eu_ret_valid[4]),
    .ret_thread  (eu_ret_thread[4]),
    .ret_reg     (eu_ret_reg[4]),
    .ret_data    (eu_ret_data[4]),
    .ret_credit  (eu_ret_credit[4]),
    .snd_req     (eu_snd_req[4]),
    .snd_gnt     (eu_snd_gnt[4]),
    .snd_valid   (eu_snd_valid[4]),
    .snd_desc    (eu_snd_desc[4]),
    .snd_data    (eu_snd_data[4]),
    .cmp_enable  (cmp_enable),
    .cmp_event   (eu_cmp_event[4]),
    .scan_en     (scan_en),
    .scan_in     (scan_chain[4]),
    .scan_out    (scan_chain[5])
  );

  grf_eu u_eu5 (
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .disp_valid  (eu_disp_valid[5]),
    .disp_data   (eu_disp_data[5]),
    .disp_credit (eu_disp_credit[5]),
    .opnd_valid  (eu5_opnd_valid),
    .opnd_data0  (eu5_opnd_data0),
    .opnd_data1  (eu5_opnd_data1),
    .opnd_data2  (eu5_opnd_data2),
    .opnd_info   (eu5_opnd_info),
    .opnd_credit (eu5_opnd_credit),
    .res_valid   (eu5_res_valid),
    .res_data    (eu5_res_data),
    .res_info    (eu5_res_info),
    .res_credit  (eu5_res_credit),
    .res_link    (eu5_res_link),
    .ret_valid   (eu_ret_valid[5]),
    .ret_thread  (eu_ret_thread[5]),
    .ret_reg     (eu_ret_reg[5]),
    .ret_data    (eu_ret_data[5]),
    .ret_credit  (eu_ret_credit[5]),
    .snd_req     (eu_snd_req[5]),
    .snd_gnt     (eu_snd_gnt[5]),
    .snd_valid   (eu_snd_valid[5]),
    .snd_desc    (eu_snd_desc[5]),
    .snd_data    (eu_snd_data[5]),
    .cmp_enable  (cmp_enable),
    .cmp_event   (eu_cmp_event[5]),
    .scan_en     (scan_en),
    .scan_in     (scan_chain[5]),
    .scan_out    (scan_chain[6])
  );

  // SCAN
  assign scan_chain[0] = scan_in[7:0];
  assign scan_out[7:0] = scan_chain[EUS];
  assign scan_out[11:8] = '0;

endmodule
