// Send buffer of two payloads, granted oldest first.
module grf_eu_send (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         output_rst_n,   // reset pin, for the output registers
  input  logic         scan_en,

  // PAYLOAD FROM THE SOURCE-0 PATH
  input  logic         place,
  input  logic [511:0] window,        // even register low, odd register high
  input  logic         window_odd,    // the pair starts at an odd register
  input  logic [31:0]  descriptor,

  // GRANT
  input  logic         grant,
  output logic         release_entry,

  // PINS
  output logic         snd_req,
  output logic         snd_valid,
  output logic [31:0]  snd_desc,
  output logic [511:0] snd_data
);

  logic [1:0][511:0] data_q;
  logic [1:0][31:0]  descriptor_q;
  logic              write_entry_q;
  logic              read_entry_q;

  // ENTRIES
  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic load;
    logic gated_clk;

    assign load = place & (write_entry_q == 1'(e));

    grf_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [511:0] entry_data_q;
    logic [31:0]  entry_descriptor_q;

    always_ff @(posedge gated_clk) begin
      entry_data_q <= window_odd ? {window[255:0], window[511:256]} : window;
      entry_descriptor_q <= descriptor;
    end

    assign data_q[e] = entry_data_q;
    assign descriptor_q[e] = entry_descriptor_q;
  end

  // OUTPUT REGISTERS
  logic output_clk;

  grf_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (grant),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    snd_data <= data_q[read_entry_q];
    snd_desc <= descriptor_q[read_entry_q];
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_entry_q <= 1'b0;
      read_entry_q <= 1'b0;
    end else begin
      write_entry_q <= write_entry_q ^ place;
      read_entry_q <= read_entry_q ^ grant;
    end
  end

  always_ff @(posedge clk) begin
    if (!output_rst_n) begin
      snd_req <= 1'b0;
      snd_valid <= 1'b0;
    end else begin
      snd_req <= place;
      snd_valid <= grant;
    end
  end

  assign release_entry = grant;

endmodule
