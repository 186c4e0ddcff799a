// Return buffer of two register-pair writes.
module grf_eu_return (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                output_rst_n,   // reset pin, for the output register
  input  logic                scan_en,

  // RETURN PORT
  input  logic                in_valid,
  input  logic [1:0]          in_thread,
  input  logic [6:0]          in_register,
  input  logic [511:0]        in_data,
  output logic                in_entry,
  output logic                ret_credit,

  // RECORDS
  output logic [1:0]          entry_valid,
  output logic [1:0][1:0]     entry_thread,
  output logic [1:0][6:0]     entry_register,
  output logic [1:0]          entry_writing,

  // CLAIM
  output logic                head_valid,
  output logic [7:0]          head_banks,
  input  logic                claim,

  // BANK WRITE
  output logic [7:0]          write,
  output logic [7:0][5:0]     write_word,
  output logic [255:0]        even_data,
  output logic [255:0]        odd_data,

  // TAGS
  output logic [1:0]          tag_valid,      // even, odd
  output logic [1:0]          tag_thread,
  output logic [1:0][6:0]     tag_register,
  output logic [1:0]          tag_value
);

  logic [1:0]             valid_q;
  logic [1:0][1:0]        thread_q;
  logic [1:0][6:0]        register_q;
  logic [1:0][7:0]        banks_q;
  logic [1:0][511:0]      data_q;           // even register low, odd register high
  logic [1:0][1:0]        equal_q;          // dwords of each register are equal
  logic                   write_entry_q;
  logic                   claim_entry_q;
  logic                   writing_q;
  logic                   writing_entry_q;
  logic                   head_valid_q;     // entry at the claim pointer waits for its claim

  assign in_entry = write_entry_q;

  // ENTRIES
  logic [2:0]   in_next_bank;
  logic [7:0]   in_banks;
  logic [511:0] in_ordered;
  logic [1:0]   in_equal;

  assign in_next_bank = in_register[2:0] + 3'd1;
  assign in_banks = (8'd1 << in_register[2:0]) | (8'd1 << in_next_bank);
  assign in_ordered = in_register[0] ? {in_data[255:0], in_data[511:256]} : in_data;

  // Tag values are worked out on arrival, off the path of the bank write
  for (genvar half = 0; half < 2; half++) begin : g_equal
    logic [6:0] same;

    for (genvar d = 1; d < 8; d++) begin : g_dword
      assign same[d - 1] = (in_ordered[half * 256 + d * 32 +: 32] == in_ordered[half * 256 +: 32]);
    end

    assign in_equal[half] = &same;
  end

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic load;
    logic gated_clk;

    assign load = in_valid & (write_entry_q == 1'(e));

    grf_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [1:0]   entry_thread_q;
    logic [6:0]   entry_register_q;
    logic [7:0]   entry_banks_q;
    logic [511:0] entry_data_q;
    logic [1:0]   entry_equal_q;

    always_ff @(posedge gated_clk) begin
      entry_thread_q <= in_thread;
      entry_register_q <= in_register;
      entry_banks_q <= in_banks;
      entry_data_q <= in_ordered;
      entry_equal_q <= in_equal;
    end

    assign thread_q[e] = entry_thread_q;
    assign register_q[e] = entry_register_q;
    assign banks_q[e] = entry_banks_q;
    assign data_q[e] = entry_data_q;
    assign equal_q[e] = entry_equal_q;
  end

  // CONTROL
  logic [1:0] valid_next;
  logic       claim_entry_next;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      if (in_valid & (write_entry_q == 1'(e))) begin
        valid_next[e] = 1'b1;
      end else if (writing_q & (writing_entry_q == 1'(e))) begin
        valid_next[e] = 1'b0;
      end else begin
        valid_next[e] = valid_q[e];
      end
    end
  end

  assign claim_entry_next = claim_entry_q ^ claim;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 2'd0;
      write_entry_q <= 1'b0;
      claim_entry_q <= 1'b0;
      writing_q <= 1'b0;
      writing_entry_q <= 1'b0;
      head_valid_q <= 1'b0;
    end else begin
      valid_q <= valid_next;
      write_entry_q <= write_entry_q ^ in_valid;
      claim_entry_q <= claim_entry_next;
      writing_q <= claim;
      writing_entry_q <= claim_entry_q;
      head_valid_q <= valid_next[claim_entry_next];
    end
  end

  always_ff @(posedge clk) begin
    if (!output_rst_n) begin
      ret_credit <= 1'b0;
    end else begin
      ret_credit <= writing_q;
    end
  end

  // The entry claimed this cycle is passed by the claim pointer, so the head
  // is known a cycle ahead.
  assign head_valid = head_valid_q;
  assign head_banks = banks_q[claim_entry_q];

  assign entry_valid = valid_q;
  assign entry_thread = thread_q;
  assign entry_register = register_q;
  assign entry_writing = {writing_q & writing_entry_q, writing_q & !writing_entry_q};

  // BANK WRITE
  logic [6:0] writing_register;
  logic [6:0] writing_next;
  logic [6:0] writing_even;
  logic [6:0] writing_odd;
  logic [1:0] writing_thread;

  assign writing_register = register_q[writing_entry_q];
  assign writing_thread = thread_q[writing_entry_q];
  assign writing_next = writing_register + 7'd1;
  assign writing_even = writing_register[0] ? writing_next : writing_register;
  assign writing_odd = writing_register[0] ? writing_register : writing_next;
  assign even_data = data_q[writing_entry_q][255:0];
  assign odd_data = data_q[writing_entry_q][511:256];

  for (genvar b = 0; b < 8; b++) begin : g_write
    assign write[b] = writing_q & banks_q[writing_entry_q][b];
    if (b % 2 == 0) begin : g_even
      assign write_word[b] = {writing_thread, writing_even[6:3]};
    end else begin : g_odd
      assign write_word[b] = {writing_thread, writing_odd[6:3]};
    end
  end

  // TAGS
  assign tag_valid = {writing_q, writing_q};
  assign tag_thread = writing_thread;
  assign tag_register = {writing_odd, writing_even};
  assign tag_value = equal_q[writing_entry_q];

endmodule
