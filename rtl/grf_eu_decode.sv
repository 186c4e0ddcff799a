// Instruction decode of the source regions, the first pass windows and the uniform candidates.
module grf_eu_decode
  import grf_pkg::*;
(
  input  logic [INSN_BITS-1:0]     instruction,
  input  logic [1:0]               compress_enable,   // bit 0 replicated, bit 1 tagged
  input  logic [2:0]               tag_bit,           // uniform tag of each source register

  // INSTRUCTION
  output logic [1:0]               thread,
  output logic [1:0]               exec_size,
  output logic [1:0]               pass_last,
  output logic                     send,
  output logic [1:0]               sources,
  output logic [7:0]               opcode,
  output logic [DST_BITS-1:0]      destination,
  output logic [31:0]              descriptor,
  output logic                     empty_collapse,

  // SOURCES
  output logic [2:0][6:0]          source_register,
  output logic [2:0][1:0]          size_log,
  output logic [2:0][7:0][5:0]     lane_pattern,
  output logic [2:0]               replicated,
  output logic [2:0]               tag_candidate,
  output logic [2:0][11:0]         pass_start,
  output logic [2:0][11:0]         pass_step,
  output logic [2:0]               pass_second,

  // DESTINATION RECORDS
  output logic [3:0][6:0]          write_base,
  output logic [3:0]               write_second
);

  // INSTRUCTION FIELDS
  assign thread = instruction[I_THREAD +: 2];
  assign exec_size = instruction[I_SIZE +: 2];
  assign send = instruction[I_KIND];
  assign sources = instruction[I_SOURCES +: 2];
  assign opcode = instruction[I_OPCODE +: 8];
  assign destination = instruction[I_DST +: DST_BITS];
  assign descriptor = instruction[I_DESC +: 32];
  assign pass_last = (exec_size == 2'd0) ? 2'd0 : (exec_size == 2'd1) ? 2'd1 : 2'd3;
  assign empty_collapse = !send & (sources == 2'd0) & (|compress_enable);

  // SOURCE REGIONS
  logic [2:0][SRC_BITS-1:0] region;
  logic [2:0][11:0]         region_start;
  logic [2:0]               region_second;
  logic [2:0]               region_replicated;
  logic [2:0]               region_single;

  assign region[0] = instruction[I_SRC0 +: SRC_BITS];
  assign region[1] = instruction[I_SRC1 +: SRC_BITS];
  assign region[2] = instruction[I_SRC2 +: SRC_BITS];

  for (genvar s = 0; s < 3; s++) begin : g_source
    grf_eu_region u_region (
      .region          (region[s]),
      .exec_size       (exec_size),
      .size_log        (size_log[s]),
      .lane_pattern    (lane_pattern[s]),
      .pass_start      (region_start[s]),
      .pass_step       (pass_step[s]),
      .first_second    (region_second[s]),
      .replicated      (region_replicated[s]),
      .single_position (region_single[s])
    );

    assign source_register[s] = region[s][R_REG +: 7];
    assign replicated[s] = !send & compress_enable[0] & region_replicated[s];
    assign tag_candidate[s] = !send & compress_enable[1] & region_single[s] & tag_bit[s];

    // A send reads the pair R, R+1 of source 0 whatever the rest of its region
    if (s == 0) begin : g_send_window
      assign pass_start[s] = send ? {region_start[s][11:5], 5'd0} : region_start[s];
      assign pass_second[s] = send | region_second[s];
    end else begin : g_plain_window
      assign pass_start[s] = region_start[s];
      assign pass_second[s] = region_second[s];
    end

  end

  // DESTINATION WINDOWS
  for (genvar p = 0; p < 4; p++) begin : g_write
    logic [4:0] unused_offset;
    logic       unused_full;
    logic [2:0] unused_stride;
    logic [1:0] unused_size;

    grf_eu_dest_pass u_dest_pass (
      .region        (destination),
      .pass          (2'(p)),
      .lane_mask     (8'hff),
      .base_register (write_base[p]),
      .start_offset  (unused_offset),
      .needs_second  (write_second[p]),
      .full_write    (unused_full),
      .stride_log    (unused_stride),
      .size_log      (unused_size)
    );
  end

endmodule
