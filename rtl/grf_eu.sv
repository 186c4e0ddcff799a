// One EU partition with its queue, decode, issue, register file, gather and writeback.
module grf_eu
  import grf_pkg::*;
#(
  parameter int GATHER_UNITS = 2
) (
  input  logic                      core_clk,
  input  logic                      core_rst_n,

  // DISPATCH
  input  logic                      disp_valid,
  input  logic [INSN_BITS-1:0]      disp_data,
  output logic                      disp_credit,

  // OPERANDS
  output logic                      opnd_valid,
  output logic [REG_BITS-1:0]       opnd_data0,
  output logic [REG_BITS-1:0]       opnd_data1,
  output logic [REG_BITS-1:0]       opnd_data2,
  output logic [OPND_INFO_BITS-1:0] opnd_info,
  input  logic                      opnd_credit,

  // RESULTS
  input  logic                      res_valid,
  input  logic [REG_BITS-1:0]       res_data,
  input  logic [RES_INFO_BITS-1:0]  res_info,
  output logic                      res_credit,
  output logic                      res_link,

  // MESSAGE RETURN
  input  logic                      ret_valid,
  input  logic [1:0]                ret_thread,
  input  logic [6:0]                ret_reg,
  input  logic [2*REG_BITS-1:0]     ret_data,
  output logic                      ret_credit,

  // SEND PAYLOAD
  output logic                      snd_req,
  input  logic                      snd_gnt,
  output logic                      snd_valid,
  output logic [31:0]               snd_desc,
  output logic [2*REG_BITS-1:0]     snd_data,

  // COMPRESSION
  input  logic [1:0]                cmp_enable,
  output logic [1:0]                cmp_event,

  // TEST
  input  logic                      scan_en,
  input  logic [7:0]                scan_in,
  output logic [7:0]                scan_out
);

  localparam int RECORDS = 32;
  localparam int SLOTS = RECORDS + 2;

  logic clk;
  logic rst_n;

  assign clk = core_clk;

  // RESET
  // The reset input is registered like every other port. Port registers,
  // output registers and the link take the pin itself, so that every port
  // follows it from the first edge.
  always_ff @(posedge clk) begin
    rst_n <= core_rst_n;
  end

  // Scan chains are stitched in layout
  logic unused_scan;

  assign unused_scan = ^scan_in;
  assign scan_out = 8'd0;

  // LINK
  // The north link rises on the third edge after the reset pin rises.
  logic link_delay_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_delay_q <= 1'b0;
    end else begin
      link_delay_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      res_link <= 1'b0;
    end else begin
      res_link <= link_delay_q;
    end
  end

  // INPUT PORT REGISTERS
  logic                     disp_valid_q;
  logic [INSN_BITS-1:0]     disp_data_q;
  logic                     res_valid_q;
  logic [REG_BITS-1:0]      res_data_q;
  logic [RES_INFO_BITS-1:0] res_info_q;
  logic                     ret_valid_q;
  logic [1:0]               ret_thread_q;
  logic [6:0]               ret_reg_q;
  logic [2*REG_BITS-1:0]    ret_data_q;
  logic                     opnd_credit_q;
  logic                     snd_gnt_q;
  logic [1:0]               cmp_enable_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      disp_valid_q <= 1'b0;
      res_valid_q <= 1'b0;
      ret_valid_q <= 1'b0;
      opnd_credit_q <= 1'b0;
      snd_gnt_q <= 1'b0;
      cmp_enable_q <= 2'd0;
    end else begin
      disp_valid_q <= disp_valid;
      res_valid_q <= res_valid & res_link;
      ret_valid_q <= ret_valid;
      opnd_credit_q <= opnd_credit & res_link;
      snd_gnt_q <= snd_gnt;
      cmp_enable_q <= cmp_enable;
    end
  end

  // Data port registers take the pins every cycle, because a clock gate
  // enable would need the valid earlier than the port budget leaves it.
  always_ff @(posedge clk) begin
    disp_data_q <= disp_data;
    res_data_q <= res_data;
    res_info_q <= res_info;
    ret_thread_q <= ret_thread;
    ret_reg_q <= ret_reg;
    ret_data_q <= ret_data;
  end

  // QUEUE
  logic                 queue_valid;
  logic [INSN_BITS-1:0] queue_data;
  logic [1:0]           lookup_thread;
  logic [2:0][6:0]      lookup_register;
  logic                 decode_take;

  grf_eu_queue u_queue (
    .clk             (clk),
    .rst_n           (rst_n),
    .output_rst_n    (core_rst_n),
    .scan_en         (scan_en),
    .in_valid        (disp_valid_q),
    .in_data         (disp_data_q),
    .out_valid       (queue_valid),
    .out_data        (queue_data),
    .lookup_thread   (lookup_thread),
    .lookup_register (lookup_register),
    .out_take        (decode_take),
    .disp_credit     (disp_credit)
  );

  // DECODE
  logic [1:0]           decode_thread;
  logic [1:0]           decode_exec_size;
  logic [1:0]           decode_pass_last;
  logic                 decode_send;
  logic [1:0]           decode_sources;
  logic [7:0]           decode_opcode;
  logic [DST_BITS-1:0]  decode_destination;
  logic [31:0]          decode_descriptor;
  logic                 decode_empty_collapse;
  logic [2:0][6:0]      decode_source_register;
  logic [2:0][1:0]      decode_size_log;
  logic [2:0][7:0][5:0] decode_lane_pattern;
  logic [2:0]           decode_replicated;
  logic [2:0]           decode_tag_candidate;
  logic [2:0][11:0]     decode_start;
  logic [2:0][11:0]     decode_step;
  logic [2:0]           decode_second;
  logic [3:0][6:0]      decode_write_base;
  logic [3:0]           decode_write_second;
  logic [2:0]           decode_tag_bit;

  grf_eu_decode u_decode (
    .instruction     (queue_data),
    .compress_enable (cmp_enable_q),
    .tag_bit         (decode_tag_bit),
    .thread          (decode_thread),
    .exec_size       (decode_exec_size),
    .pass_last       (decode_pass_last),
    .send            (decode_send),
    .sources         (decode_sources),
    .opcode          (decode_opcode),
    .destination     (decode_destination),
    .descriptor      (decode_descriptor),
    .empty_collapse  (decode_empty_collapse),
    .source_register (decode_source_register),
    .size_log        (decode_size_log),
    .lane_pattern    (decode_lane_pattern),
    .replicated      (decode_replicated),
    .tag_candidate   (decode_tag_candidate),
    .pass_start      (decode_start),
    .pass_step       (decode_step),
    .pass_second     (decode_second),
    .write_base      (decode_write_base),
    .write_second    (decode_write_second)
  );

  // TAGS
  logic [3:0]      tag_update_valid;
  logic [3:0][1:0] tag_update_thread;
  logic [3:0][6:0] tag_update_register;
  logic [3:0]      tag_update_value;

  grf_eu_tags u_tags (
    .clk             (clk),
    .rst_n           (rst_n),
    .lookup_thread   (lookup_thread),
    .lookup_register (lookup_register),
    .lookup_tag      (decode_tag_bit),
    .update_valid    (tag_update_valid),
    .update_thread   (tag_update_thread),
    .update_register (tag_update_register),
    .update_value    (tag_update_value)
  );

  // OUTSTANDING WRITES
  logic [1:0]                query_thread;
  logic [2:0][6:0]           query_base;
  logic [2:0][SLOTS-1:0]     query_first;
  logic [2:0][SLOTS-1:0]     query_above;
  logic [2:0]                query_cover;
  logic [SLOTS-1:0]          blocking;
  logic [3:0]                record_room;
  logic                      record_activate;
  logic                      retire;
  logic [1:0]                return_entry_valid;
  logic [1:0][1:0]           return_entry_thread;
  logic [1:0][6:0]           return_entry_register;
  logic [1:0]                return_entry_writing;
  logic                      return_in_entry;

  grf_eu_scoreboard #(
    .RECORDS (RECORDS)
  ) u_scoreboard (
    .clk               (clk),
    .rst_n             (rst_n),
    .allocate          (decode_take & !decode_send),
    .allocate_last     (decode_pass_last),
    .allocate_thread   (decode_thread),
    .allocate_base     (decode_write_base),
    .allocate_second   (decode_write_second),
    .activate          (record_activate),
    .retire            (retire),
    .room              (record_room),
    .return_valid      (return_entry_valid),
    .return_thread     (return_entry_thread),
    .return_register   (return_entry_register),
    .return_writing    (return_entry_writing),
    .incoming_valid    (ret_valid_q),
    .incoming_thread   (ret_thread_q),
    .incoming_register (ret_reg_q),
    .incoming_entry    (return_in_entry),
    .query_thread      (query_thread),
    .query_base        (query_base),
    .query_first       (query_first),
    .query_above       (query_above),
    .query_cover       (query_cover),
    .blocking          (blocking)
  );

  // ISSUE
  logic [7:0]                         claimed;
  logic                               send_release;
  logic                               release_valid;
  logic [2:0]                         release_passes;
  logic [7:0]                         address_read;
  logic [7:0][5:0]                    address_word;
  logic [2:0]                         address_valid;
  logic [2:0]                         address_broadcast;
  logic [2:0][4:0]                    address_offset;
  logic [2:0][2:0]                    address_base_low;
  logic [2:0][1:0]                    address_size_log;
  logic [2:0][7:0][5:0]               address_pattern;
  logic [GATHER_UNITS-1:0]            address_unit_valid;
  logic [GATHER_UNITS-1:0][2:0]       address_unit_source;
  logic                               address_complete;
  logic [2:0]                         address_zero;
  logic [OPND_INFO_BITS-1:0]          address_info;
  logic                               address_send;
  logic [31:0]                        address_descriptor;

  grf_eu_issue #(
    .GATHER_UNITS (GATHER_UNITS),
    .RECORDS      (RECORDS)
  ) u_issue (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .output_rst_n           (core_rst_n),
    .scan_en                (scan_en),
    .decode_valid           (queue_valid),
    .decode_take            (decode_take),
    .decode_thread          (decode_thread),
    .decode_exec_size       (decode_exec_size),
    .decode_pass_last       (decode_pass_last),
    .decode_send            (decode_send),
    .decode_sources         (decode_sources),
    .decode_opcode          (decode_opcode),
    .decode_destination     (decode_destination),
    .decode_descriptor      (decode_descriptor),
    .decode_empty_collapse  (decode_empty_collapse),
    .decode_source_register (decode_source_register),
    .decode_size_log        (decode_size_log),
    .decode_lane_pattern    (decode_lane_pattern),
    .decode_replicated      (decode_replicated),
    .decode_tag_candidate   (decode_tag_candidate),
    .decode_start           (decode_start),
    .decode_step            (decode_step),
    .decode_second          (decode_second),
    .query_thread           (query_thread),
    .query_base             (query_base),
    .query_first            (query_first),
    .query_above            (query_above),
    .query_cover            (query_cover),
    .blocking               (blocking),
    .record_room            (record_room),
    .record_activate        (record_activate),
    .return_accept          (ret_valid_q),
    .return_accept_thread   (ret_thread_q),
    .return_accept_register (ret_reg_q),
    .return_accept_entry    (return_in_entry),
    .claimed                (claimed),
    .operand_credit         (opnd_credit_q),
    .send_release           (send_release),
    .release_valid          (release_valid),
    .release_passes         (release_passes),
    .address_read           (address_read),
    .address_word           (address_word),
    .address_valid          (address_valid),
    .address_broadcast      (address_broadcast),
    .address_offset         (address_offset),
    .address_base_low       (address_base_low),
    .address_size_log       (address_size_log),
    .address_pattern        (address_pattern),
    .address_unit_valid     (address_unit_valid),
    .address_unit_source    (address_unit_source),
    .address_complete       (address_complete),
    .address_zero           (address_zero),
    .address_info           (address_info),
    .address_send           (address_send),
    .address_descriptor     (address_descriptor),
    .cmp_event              (cmp_event)
  );

  // PASS PIPELINE
  logic [2:0]                         read_valid;
  logic [2:0][1:0]                    read_even_index;
  logic [2:0][1:0]                    read_odd_index;
  logic [GATHER_UNITS-1:0]            gather1_unit_valid;
  logic [GATHER_UNITS-1:0][2:0]       gather1_unit_source;
  logic [GATHER_UNITS-1:0][7:0][3:0]  gather1_unit_dword;
  logic [2:0]                         gather1_broadcast_valid;
  logic [2:0][3:0]                    gather1_broadcast_dword;
  logic                               gather1_send;
  logic                               gather1_send_odd;
  logic [31:0]                        gather1_descriptor;
  logic [GATHER_UNITS-1:0]            gather2_unit_valid;
  logic [GATHER_UNITS-1:0][1:0]       gather2_unit_target;
  logic [GATHER_UNITS-1:0][7:0][1:0]  gather2_unit_byte;
  logic [GATHER_UNITS-1:0][1:0]       gather2_unit_size_log;
  logic [2:0]                         gather2_broadcast_valid;
  logic [2:0][1:0]                    gather2_broadcast_byte;
  logic [2:0][1:0]                    gather2_broadcast_size_log;
  logic                               gather2_complete;
  logic [2:0]                         gather2_zero;
  logic [OPND_INFO_BITS-1:0]          gather2_info;

  grf_eu_pipe #(
    .GATHER_UNITS (GATHER_UNITS)
  ) u_pipe (
    .clk                        (clk),
    .rst_n                      (rst_n),
    .scan_en                    (scan_en),
    .address_valid              (address_valid),
    .address_broadcast          (address_broadcast),
    .address_offset             (address_offset),
    .address_base_low           (address_base_low),
    .address_size_log           (address_size_log),
    .address_pattern            (address_pattern),
    .address_unit_valid         (address_unit_valid),
    .address_unit_source        (address_unit_source),
    .address_complete           (address_complete),
    .address_zero               (address_zero),
    .address_info               (address_info),
    .address_send               (address_send),
    .address_descriptor         (address_descriptor),
    .read_valid                 (read_valid),
    .read_even_index            (read_even_index),
    .read_odd_index             (read_odd_index),
    .gather1_unit_valid         (gather1_unit_valid),
    .gather1_unit_source        (gather1_unit_source),
    .gather1_unit_dword         (gather1_unit_dword),
    .gather1_broadcast_valid    (gather1_broadcast_valid),
    .gather1_broadcast_dword    (gather1_broadcast_dword),
    .gather1_send               (gather1_send),
    .gather1_send_odd           (gather1_send_odd),
    .gather1_descriptor         (gather1_descriptor),
    .gather2_unit_valid         (gather2_unit_valid),
    .gather2_unit_target        (gather2_unit_target),
    .gather2_unit_byte          (gather2_unit_byte),
    .gather2_unit_size_log      (gather2_unit_size_log),
    .gather2_broadcast_valid    (gather2_broadcast_valid),
    .gather2_broadcast_byte     (gather2_broadcast_byte),
    .gather2_broadcast_size_log (gather2_broadcast_size_log),
    .gather2_complete           (gather2_complete),
    .gather2_zero               (gather2_zero),
    .gather2_info               (gather2_info)
  );

  // WRITEBACK SIGNALS
  logic             head_valid;
  logic [1:0]       head_thread;
  logic [6:0]       head_base;
  logic [4:0]       head_offset;
  logic             head_second;
  logic             head_full;
  logic [2:0]       head_stride_log;
  logic [1:0]       head_size_log;
  logic             head_collapsed;
  logic [2:0]       head_entry;
  logic             head_last;
  logic [7:0]       head_banks;
  logic             head_start;
  logic [255:0]     head_lanes;
  logic [7:0]       head_mask;
  logic [2:0]       result_free_entry;
  logic             result_entry_free;
  logic             return_head_valid;
  logic [7:0]       return_head_banks;
  logic             return_claim;
  logic [7:0]       merge_read;
  logic [7:0][5:0]  merge_word;
  logic [7:0]       result_write;
  logic [7:0][5:0]  result_word;
  logic [255:0]     result_even_data;
  logic [255:0]     result_odd_data;
  logic [7:0]       return_write;
  logic [7:0][5:0]  return_word;
  logic [255:0]     return_even_data;
  logic [255:0]     return_odd_data;

  // REGISTER FILE
  logic [7:0][255:0] bank_data;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic         bank_enable;
    logic         bank_write;
    logic [5:0]   bank_address;
    logic [255:0] bank_write_data;

    grf_eu_bank_port u_port (
      .issue_read   (address_read[b]),
      .issue_word   (address_word[b]),
      .merge_read   (merge_read[b]),
      .merge_word   (merge_word[b]),
      .result_write (result_write[b]),
      .result_word  (result_word[b]),
      .result_data  ((b % 2 == 0) ? result_even_data : result_odd_data),
      .return_write (return_write[b]),
      .return_word  (return_word[b]),
      .return_data  ((b % 2 == 0) ? return_even_data : return_odd_data),
      .enable       (bank_enable),
      .write        (bank_write),
      .address      (bank_address),
      .write_data   (bank_write_data)
    );

    grf_bank u_bank (
      .clk        (clk),
      .enable     (bank_enable),
      .write      (bank_write),
      .address    (bank_address),
      .write_data (bank_write_data),
      .read_data  (bank_data[b])
    );
  end

  // WINDOWS
  logic [2:0][511:0] window;

  for (genvar s = 0; s < 3; s++) begin : g_window
    grf_eu_window u_window (
      .clk        (clk),
      .scan_en    (scan_en),
      .load       (read_valid[s]),
      .even_index (read_even_index[s]),
      .odd_index  (read_odd_index[s]),
      .bank_data  (bank_data),
      .window     (window[s])
    );
  end

  // GATHER UNITS
  logic [GATHER_UNITS-1:0][255:0] unit_lanes;

  for (genvar u = 0; u < GATHER_UNITS; u++) begin : g_gather
    grf_eu_gather u_gather (
      .clk           (clk),
      .scan_en       (scan_en),
      .windows       (window),
      .load          (gather1_unit_valid[u]),
      .source_select (gather1_unit_source[u]),
      .dword_index   (gather1_unit_dword[u]),
      .byte_index    (gather2_unit_byte[u]),
      .size_log      (gather2_unit_size_log[u]),
      .lanes         (unit_lanes[u])
    );
  end

  // BROADCAST PATHS
  logic [2:0][255:0] broadcast_lanes;

  for (genvar s = 0; s < 3; s++) begin : g_broadcast
    grf_eu_broadcast u_broadcast (
      .clk         (clk),
      .scan_en     (scan_en),
      .window      (window[s]),
      .load        (gather1_broadcast_valid[s]),
      .dword_index (gather1_broadcast_dword[s]),
      .byte_index  (gather2_broadcast_byte[s]),
      .size_log    (gather2_broadcast_size_log[s]),
      .lanes       (broadcast_lanes[s])
    );
  end

  // OPERANDS
  logic [2:0][255:0] operand_data;

  grf_eu_operand #(
    .GATHER_UNITS (GATHER_UNITS)
  ) u_operand (
    .clk             (clk),
    .rst_n           (rst_n),
    .output_rst_n    (core_rst_n),
    .scan_en         (scan_en),
    .unit_valid      (gather2_unit_valid),
    .unit_target     (gather2_unit_target),
    .unit_lanes      (unit_lanes),
    .broadcast_valid (gather2_broadcast_valid),
    .broadcast_lanes (broadcast_lanes),
    .zero            (gather2_zero),
    .complete        (gather2_complete),
    .info            (gather2_info),
    .opnd_valid      (opnd_valid),
    .opnd_data       (operand_data),
    .opnd_info       (opnd_info)
  );

  assign opnd_data0 = operand_data[0];
  assign opnd_data1 = operand_data[1];
  assign opnd_data2 = operand_data[2];

  // RESULTS
  grf_eu_result u_result (
    .clk             (clk),
    .rst_n           (rst_n),
    .output_rst_n    (core_rst_n),
    .scan_en         (scan_en),
    .in_valid        (res_valid_q),
    .in_data         (res_data_q),
    .in_info         (res_info_q),
    .res_credit      (res_credit),
    .release_valid   (release_valid),
    .release_passes  (release_passes),
    .head_valid      (head_valid),
    .head_thread     (head_thread),
    .head_base       (head_base),
    .head_offset     (head_offset),
    .head_second     (head_second),
    .head_full       (head_full),
    .head_stride_log (head_stride_log),
    .head_size_log   (head_size_log),
    .head_collapsed  (head_collapsed),
    .head_entry      (head_entry),
    .head_last       (head_last),
    .head_banks      (head_banks),
    .head_lanes      (head_lanes),
    .head_mask       (head_mask),
    .head_start      (head_start),
    .free_entry      (result_free_entry),
    .entry_free      (result_entry_free)
  );

  // WRITEBACK
  logic [1:0]      result_tag_valid;
  logic [1:0]      result_tag_thread;
  logic [1:0][6:0] result_tag_register;
  logic [1:0]      result_tag_value;

  grf_eu_writeback u_writeback (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .head_valid      (head_valid),
    .head_thread     (head_thread),
    .head_base       (head_base),
    .head_offset     (head_offset),
    .head_second     (head_second),
    .head_full       (head_full),
    .head_stride_log (head_stride_log),
    .head_size_log   (head_size_log),
    .head_collapsed  (head_collapsed),
    .head_entry      (head_entry),
    .head_last       (head_last),
    .head_banks      (head_banks),
    .head_lanes      (head_lanes),
    .head_mask       (head_mask),
    .head_start      (head_start),
    .free_entry      (result_free_entry),
    .entry_free      (result_entry_free),
    .return_valid    (return_head_valid),
    .return_banks    (return_head_banks),
    .return_claim    (return_claim),
    .claimed         (claimed),
    .bank_data       (bank_data),
    .merge_read      (merge_read),
    .merge_word      (merge_word),
    .result_write    (result_write),
    .result_word     (result_word),
    .even_data       (result_even_data),
    .odd_data        (result_odd_data),
    .retire          (retire),
    .tag_valid       (result_tag_valid),
    .tag_thread      (result_tag_thread),
    .tag_register    (result_tag_register),
    .tag_value       (result_tag_value)
  );

  // RETURNS
  logic [1:0]      return_tag_valid;
  logic [1:0]      return_tag_thread;
  logic [1:0][6:0] return_tag_register;
  logic [1:0]      return_tag_value;

  grf_eu_return u_return (
    .clk            (clk),
    .rst_n          (rst_n),
    .output_rst_n   (core_rst_n),
    .scan_en        (scan_en),
    .in_valid       (ret_valid_q),
    .in_thread      (ret_thread_q),
    .in_register    (ret_reg_q),
    .in_data        (ret_data_q),
    .in_entry       (return_in_entry),
    .ret_credit     (ret_credit),
    .entry_valid    (return_entry_valid),
    .entry_thread   (return_entry_thread),
    .entry_register (return_entry_register),
    .entry_writing  (return_entry_writing),
    .head_valid     (return_head_valid),
    .head_banks     (return_head_banks),
    .claim          (return_claim),
    .write          (return_write),
    .write_word     (return_word),
    .even_data      (return_even_data),
    .odd_data       (return_odd_data),
    .tag_valid      (return_tag_valid),
    .tag_thread     (return_tag_thread),
    .tag_register   (return_tag_register),
    .tag_value      (return_tag_value)
  );

  assign tag_update_valid = {return_tag_valid, result_tag_valid};
  assign tag_update_thread = {return_tag_thread, return_tag_thread, result_tag_thread, result_tag_thread};
  assign tag_update_register = {return_tag_register, result_tag_register};
  assign tag_update_value = {return_tag_value, result_tag_value};

  // SEND
  grf_eu_send u_send (
    .clk           (clk),
    .rst_n         (rst_n),
    .output_rst_n  (core_rst_n),
    .scan_en       (scan_en),
    .place         (gather1_send),
    .window        (window[0]),
    .window_odd    (gather1_send_odd),
    .descriptor    (gather1_descriptor),
    .grant         (snd_gnt_q),
    .release_entry (send_release),
    .snd_req       (snd_req),
    .snd_valid     (snd_valid),
    .snd_desc      (snd_desc),
    .snd_data      (snd_data)
  );

endmodule
