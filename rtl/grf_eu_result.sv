// Result buffer of eight passes and the decode of the next pass-write.
module grf_eu_result
  import grf_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     output_rst_n,     // reset pin, for the output register
  input  logic                     scan_en,

  // RESULT PORT
  input  logic                     in_valid,
  input  logic [REG_BITS-1:0]      in_data,
  input  logic [RES_INFO_BITS-1:0] in_info,
  output logic                     res_credit,

  // RELEASE FROM ISSUE
  input  logic                     release_valid,
  input  logic [2:0]               release_passes,

  // NEXT PASS-WRITE
  output logic                     head_valid,
  output logic [1:0]               head_thread,
  output logic [6:0]               head_base,
  output logic [4:0]               head_offset,
  output logic                     head_second,
  output logic                     head_full,
  output logic [2:0]               head_stride_log,
  output logic [1:0]               head_size_log,
  output logic                     head_collapsed,
  output logic [2:0]               head_entry,
  output logic                     head_last,
  output logic [7:0]               head_banks,
  output logic [REG_BITS-1:0]      head_lanes,
  output logic [7:0]               head_mask,
  input  logic                     head_start,

  // ENTRY RELEASE
  input  logic [2:0]               free_entry,
  input  logic                     entry_free
);

  // BUFFER
  logic [RESULT_DEPTH-1:0]                    valid_q;
  logic [RESULT_DEPTH-1:0][REG_BITS-1:0]      data_q;
  logic [RESULT_DEPTH-1:0][RES_INFO_BITS-1:0] info_q;
  logic [2:0]                                 write_entry_q;

  for (genvar k = 0; k < RESULT_DEPTH; k++) begin : g_entry
    logic load;
    logic gated_clk;

    assign load = in_valid & (write_entry_q == 3'(k));

    grf_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [REG_BITS-1:0]      entry_data_q;
    logic [RES_INFO_BITS-1:0] entry_info_q;

    always_ff @(posedge gated_clk) begin
      entry_data_q <= in_data;
      entry_info_q <= in_info;
    end

    assign data_q[k] = entry_data_q;
    assign info_q[k] = entry_info_q;
  end

  assign head_lanes = data_q[current_entry_q];
  assign head_mask = info_q[current_entry_q][RES_MASK +: 8];

  // HEAD PASS-WRITE
  logic                     current_valid_q;
  logic [2:0]               current_entry_q;
  logic [1:0]               current_index_q;
  logic [RES_INFO_BITS-1:0] current_info_q;
  logic [6:0]               current_base_q;
  logic [4:0]               current_offset_q;
  logic                     current_second_q;
  logic                     current_full_q;
  logic [2:0]               current_stride_q;
  logic [1:0]               current_size_q;
  logic [7:0]               current_banks_q;
  logic                     current_last_q;
  logic [5:0]               releasable_q;

  // Both candidates for the next pass-write are decoded ahead of the start
  // decision: the next pass of a collapsed result, and the next entry.
  logic [2:0]               load_entry_q;     // entry that the head takes next
  logic [1:0]               following_index;
  logic [1:0]               following_pass;
  logic                     following_last;
  logic [6:0]               following_base;
  logic [4:0]               following_offset;
  logic                     following_second;
  logic                     following_full;
  logic [2:0]               following_stride;
  logic [1:0]               following_size;
  logic [7:0]               following_banks;
  logic [RES_INFO_BITS-1:0] entry_info;
  logic                     entry_collapsed;
  logic [1:0]               entry_pass;
  logic [1:0]               entry_pass_last;
  logic                     entry_last;
  logic [6:0]               entry_base;
  logic [4:0]               entry_offset;
  logic                     entry_second;
  logic                     entry_full;
  logic [2:0]               entry_stride;
  logic [1:0]               entry_size;
  logic [7:0]               entry_banks;
  logic                     take_following;
  logic                     take_entry;

  // NEXT PASS OF THE SAME RESULT
  logic [1:0] current_pass_last;

  assign current_pass_last = (current_info_q[O_SIZE +: 2] == 2'd0) ? 2'd0 : (current_info_q[O_SIZE +: 2] == 2'd1) ? 2'd1 : 2'd3;
  assign following_index = current_index_q + 2'd1;
  assign following_pass = following_index;
  assign following_last = (following_index == current_pass_last);

  grf_eu_dest_pass u_following_pass (
    .region        (current_info_q[O_DST +: DST_BITS]),
    .pass          (following_pass),
    .lane_mask     ({8{current_info_q[RES_MASK]}}),
    .base_register (following_base),
    .start_offset  (following_offset),
    .needs_second  (following_second),
    .full_write    (following_full),
    .stride_log    (following_stride),
    .size_log      (following_size)
  );

  assign following_banks = (8'd1 << following_base[2:0]) | (following_second ? (8'd1 << (following_base[2:0] + 3'd1)) : 8'd0);

  // FIRST PASS-WRITE OF THE NEXT ENTRY
  assign entry_info = info_q[load_entry_q];
  assign entry_collapsed = entry_info[O_COLLAPSED];
  assign entry_pass = entry_collapsed ? 2'd0 : entry_info[O_PASS +: 2];
  assign entry_pass_last = (entry_info[O_SIZE +: 2] == 2'd0) ? 2'd0 : (entry_info[O_SIZE +: 2] == 2'd1) ? 2'd1 : 2'd3;
  assign entry_last = !entry_collapsed | (entry_pass_last == 2'd0);

  grf_eu_dest_pass u_entry_pass (
    .region        (entry_info[O_DST +: DST_BITS]),
    .pass          (entry_pass),
    .lane_mask     (entry_collapsed ? {8{entry_info[RES_MASK]}} : entry_info[RES_MASK +: 8]),
    .base_register (entry_base),
    .start_offset  (entry_offset),
    .needs_second  (entry_second),
    .full_write    (entry_full),
    .stride_log    (entry_stride),
    .size_log      (entry_size)
  );

  assign entry_banks = (8'd1 << entry_base[2:0]) | (entry_second ? (8'd1 << (entry_base[2:0] + 3'd1)) : 8'd0);

  // SELECT
  assign take_following = head_start & !current_last_q;
  assign take_entry = (head_start & current_last_q) | !current_valid_q;

  logic head_load;
  logic head_clk;

  assign head_load = take_following | take_entry;

  grf_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (take_following) begin
      current_index_q <= following_index;
      current_base_q <= following_base;
      current_offset_q <= following_offset;
      current_second_q <= following_second;
      current_full_q <= following_full;
      current_stride_q <= following_stride;
      current_size_q <= following_size;
      current_banks_q <= following_banks;
      current_last_q <= following_last;
    end else begin
      current_info_q <= entry_info;
      current_index_q <= 2'd0;
      current_base_q <= entry_base;
      current_offset_q <= entry_offset;
      current_second_q <= entry_second;
      current_full_q <= entry_full;
      current_stride_q <= entry_stride;
      current_size_q <= entry_size;
      current_banks_q <= entry_banks;
      current_last_q <= entry_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      write_entry_q <= 3'd0;
      current_valid_q <= 1'b0;
      current_entry_q <= 3'd0;
      load_entry_q <= 3'd0;
      releasable_q <= 6'd0;
    end else begin
      write_entry_q <= write_entry_q + {2'd0, in_valid};
      for (int k = 0; k < RESULT_DEPTH; k++) begin
        if (in_valid & (write_entry_q == 3'(k))) begin
          valid_q[k] <= 1'b1;
        end else if (entry_free & (free_entry == 3'(k))) begin
          valid_q[k] <= 1'b0;
        end
      end
      if (take_following) begin
        current_valid_q <= 1'b1;
      end else if (take_entry) begin
        current_valid_q <= valid_q[load_entry_q];
        if (valid_q[load_entry_q]) begin
          current_entry_q <= load_entry_q;
          load_entry_q <= load_entry_q + 3'd1;
        end
      end
      releasable_q <= releasable_q + (release_valid ? {3'd0, release_passes} : 6'd0)
                    - {5'd0, head_start & (current_index_q == 2'd0)};
    end
  end

  always_ff @(posedge clk) begin
    if (!output_rst_n) begin
      res_credit <= 1'b0;
    end else begin
      res_credit <= entry_free;
    end
  end

  // The head result waits until its instruction has issued its last pass
  assign head_valid = current_valid_q & ((current_index_q != 2'd0) | (releasable_q != 6'd0));
  assign head_thread = current_info_q[O_THREAD +: 2];
  assign head_base = current_base_q;
  assign head_offset = current_offset_q;
  assign head_second = current_second_q;
  assign head_full = current_full_q;
  assign head_stride_log = current_stride_q;
  assign head_size_log = current_size_q;
  assign head_collapsed = current_info_q[O_COLLAPSED];
  assign head_entry = current_entry_q;
  assign head_last = current_last_q;
  assign head_banks = current_banks_q;

endmodule
