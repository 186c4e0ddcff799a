// Writeback with bank claims, a read-modify-write pipeline with forwarding, and tag results.
module grf_eu_writeback (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // NEXT PASS-WRITE
  input  logic                head_valid,
  input  logic [1:0]          head_thread,
  input  logic [6:0]          head_base,
  input  logic [4:0]          head_offset,
  input  logic                head_second,
  input  logic                head_full,
  input  logic [2:0]          head_stride_log,
  input  logic [1:0]          head_size_log,
  input  logic                head_collapsed,
  input  logic [2:0]          head_entry,
  input  logic                head_last,
  input  logic [7:0]          head_banks,
  input  logic [255:0]        head_lanes,
  input  logic [7:0]          head_mask,
  output logic                head_start,

  // ENTRY RELEASE
  output logic [2:0]          free_entry,
  output logic                entry_free,

  // RETURN HEAD
  input  logic                return_valid,
  input  logic [7:0]          return_banks,
  output logic                return_claim,

  // CLAIMS FOR ISSUE
  output logic [7:0]          claimed,

  // BANKS
  input  logic [7:0][255:0]   bank_data,
  output logic [7:0]          merge_read,
  output logic [7:0][5:0]     merge_word,
  output logic [7:0]          result_write,
  output logic [7:0][5:0]     result_word,
  output logic [255:0]        even_data,
  output logic [255:0]        odd_data,

  // RECORDS AND TAGS
  output logic                retire,
  output logic [1:0]          tag_valid,      // even, odd
  output logic [1:0]          tag_thread,
  output logic [1:0][6:0]     tag_register,
  output logic [1:0]          tag_value
);

  // PIPELINE REGISTERS
  // Read stage, with the bank read of a read-modify-write
  logic       read_valid_q;
  logic       read_modify_q;
  logic       read_last_q;
  logic [1:0] read_thread_q;
  logic [6:0] read_base_q;
  logic [4:0] read_offset_q;
  logic       read_second_q;
  logic [2:0] read_stride_q;
  logic [1:0] read_size_q;
  logic       read_collapsed_q;
  logic [2:0] read_entry_q;
  logic [7:0] read_banks_q;
  logic [255:0] read_lanes_q;
  logic [7:0] read_mask_q;

  // Merge stage
  logic             merge_valid_q;
  logic [1:0]       merge_thread_q;
  logic [6:0]       merge_even_q;
  logic [6:0]       merge_odd_q;
  logic             merge_even_valid_q;
  logic             merge_odd_valid_q;
  logic [7:0]       merge_banks_q;
  logic [63:0][7:0] merge_bytes_q;
  logic [63:0]      merge_enables_q;

  // Write stage, with the tag update and record retirement
  logic             write_valid_q;
  logic [1:0]       write_thread_q;
  logic [6:0]       write_even_q;
  logic [6:0]       write_odd_q;
  logic             write_even_valid_q;
  logic             write_odd_valid_q;
  logic [7:0]       write_banks_q;
  logic [511:0]     write_data_q;

  // CLAIMS
  // A read-modify-write may not read a bank that the merge stage writes next
  // cycle. Returns come after results and keep clear of any pass-write whose
  // read is done and whose write is still to come. A return also yields to a
  // waiting read-modify-write that it would meet, whether or not that starts,
  // so that its decision does not wait for the result's.
  // A head return that has waited RETURN_WAIT cycles goes first: no pass-write
  // starts on its banks, so the pass-writes already started on them are through
  // within two cycles, and it claims them then.
  localparam int RETURN_WAIT = 2;

  logic [7:0] merge_write_banks;
  logic [7:0] start_read_banks;
  logic [7:0] read_stage_banks;
  logic [7:0] head_read_banks;
  logic [1:0] return_wait_q;
  logic       return_first;
  logic       head_yields;

  assign return_first = return_valid & (return_wait_q == 2'(RETURN_WAIT));
  assign head_yields = return_first & ((head_banks & return_banks) != 8'd0);
  assign merge_write_banks = merge_valid_q ? merge_banks_q : 8'd0;
  assign read_stage_banks = read_valid_q ? read_banks_q : 8'd0;
  assign head_read_banks = (head_valid & !head_full & !return_first) ? head_banks : 8'd0;
  assign head_start = head_valid & !head_yields & (head_full | ((head_banks & merge_write_banks) == 8'd0));
  assign start_read_banks = (head_start & !head_full) ? head_banks : 8'd0;
  assign return_claim = return_valid & ((return_banks & (merge_write_banks | head_read_banks | read_stage_banks)) == 8'd0);

  // Cycles that the head return has waited for its banks, up to RETURN_WAIT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_wait_q <= 2'd0;
    end else if (!return_valid | return_claim) begin
      return_wait_q <= 2'd0;
    end else if (!return_first) begin
      return_wait_q <= return_wait_q + 2'd1;
    end
  end
  assign claimed = merge_write_banks | start_read_banks | (return_claim ? return_banks : 8'd0);

  // READ STAGE
  logic read_clk;

  grf_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (head_start),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_modify_q <= !head_full;
    read_last_q <= head_last;
    read_thread_q <= head_thread;
    read_base_q <= head_base;
    read_offset_q <= head_offset;
    read_second_q <= head_second;
    read_stride_q <= head_stride_log;
    read_size_q <= head_size_log;
    read_collapsed_q <= head_collapsed;
    read_entry_q <= head_entry;
    read_lanes_q <= head_lanes;
    read_mask_q <= head_mask;
    read_banks_q <= head_banks;
  end

  logic [6:0] read_next_base;
  logic [6:0] read_even;
  logic [6:0] read_odd;
  logic       read_even_valid;
  logic       read_odd_valid;

  assign read_next_base = read_base_q + 7'd1;
  assign read_even = read_base_q[0] ? read_next_base : read_base_q;
  assign read_odd = read_base_q[0] ? read_base_q : read_next_base;
  assign read_even_valid = !read_base_q[0] | read_second_q;
  assign read_odd_valid = read_base_q[0] | read_second_q;

  for (genvar b = 0; b < 8; b++) begin : g_merge_read
    if (b % 2 == 0) begin : g_even
      assign merge_read[b] = read_valid_q & read_modify_q & read_even_valid & (read_even[2:0] == 3'(b));
      assign merge_word[b] = {read_thread_q, read_even[6:3]};
    end else begin : g_odd
      assign merge_read[b] = read_valid_q & read_modify_q & read_odd_valid & (read_odd[2:0] == 3'(b));
      assign merge_word[b] = {read_thread_q, read_odd[6:3]};
    end
  end

  assign free_entry = read_entry_q;
  assign entry_free = read_valid_q & read_last_q;

  logic [63:0][7:0] scatter_bytes;
  logic [63:0]      scatter_enables;

  grf_eu_scatter u_scatter (
    .lanes      (read_lanes_q),
    .mask       (read_mask_q),
    .collapsed  (read_collapsed_q),
    .stride_log (read_stride_q),
    .size_log   (read_size_q),
    .rotate     ({read_base_q[0], read_offset_q}),
    .bytes      (scatter_bytes),
    .enables    (scatter_enables)
  );

  // MERGE STAGE
  logic merge_clk;

  grf_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (read_valid_q),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_thread_q <= read_thread_q;
    merge_even_q <= read_even;
    merge_odd_q <= read_odd;
    merge_even_valid_q <= read_even_valid;
    merge_odd_valid_q <= read_odd_valid;
    merge_banks_q <= read_banks_q;
    merge_bytes_q <= scatter_bytes;
    merge_enables_q <= scatter_enables;
  end

  // A write that reached the write stage after this pass-write read its bank
  // is forwarded in place of the bank data.
  logic         forward_even;
  logic         forward_odd;
  logic [255:0] base_even;
  logic [255:0] base_odd;
  logic [511:0] merged;

  assign forward_even = write_valid_q & write_even_valid_q & (write_thread_q == merge_thread_q) & (write_even_q == merge_even_q);
  assign forward_odd = write_valid_q & write_odd_valid_q & (write_thread_q == merge_thread_q) & (write_odd_q == merge_odd_q);
  assign base_even = forward_even ? write_data_q[255:0] : bank_data[{merge_even_q[2:1], 1'b0}];
  assign base_odd = forward_odd ? write_data_q[511:256] : bank_data[{merge_odd_q[2:1], 1'b1}];

  for (genvar k = 0; k < 64; k++) begin : g_merge
    if (k < 32) begin : g_even
      assign merged[k * 8 +: 8] = merge_enables_q[k] ? merge_bytes_q[k] : base_even[k * 8 +: 8];
    end else begin : g_odd
      assign merged[k * 8 +: 8] = merge_enables_q[k] ? merge_bytes_q[k] : base_odd[(k - 32) * 8 +: 8];
    end
  end

  // WRITE STAGE
  logic write_clk;

  grf_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (merge_valid_q),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_thread_q <= merge_thread_q;
    write_even_q <= merge_even_q;
    write_odd_q <= merge_odd_q;
    write_even_valid_q <= merge_even_valid_q;
    write_odd_valid_q <= merge_odd_valid_q;
    write_banks_q <= merge_banks_q;
    write_data_q <= merged;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      merge_valid_q <= 1'b0;
      write_valid_q <= 1'b0;
    end else begin
      read_valid_q <= head_start;
      merge_valid_q <= read_valid_q;
      write_valid_q <= merge_valid_q;
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_result_write
    assign result_write[b] = write_valid_q & write_banks_q[b];
    if (b % 2 == 0) begin : g_even
      assign result_word[b] = {write_thread_q, write_even_q[6:3]};
    end else begin : g_odd
      assign result_word[b] = {write_thread_q, write_odd_q[6:3]};
    end
  end

  assign even_data = write_data_q[255:0];
  assign odd_data = write_data_q[511:256];
  assign retire = write_valid_q;

  // TAGS
  logic [1:0] dwords_equal;

  for (genvar half = 0; half < 2; half++) begin : g_equal
    logic [6:0] same;

    for (genvar d = 1; d < 8; d++) begin : g_dword
      assign same[d - 1] = (write_data_q[half * 256 + d * 32 +: 32] == write_data_q[half * 256 +: 32]);
    end

    assign dwords_equal[half] = &same;
  end

  assign tag_valid = {write_valid_q & write_odd_valid_q, write_valid_q & write_even_valid_q};
  assign tag_thread = write_thread_q;
  assign tag_register = {write_odd_q, write_even_q};
  assign tag_value = dwords_equal;

endmodule
