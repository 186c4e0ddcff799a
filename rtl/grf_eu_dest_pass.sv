// Destination window of one pass-write.
module grf_eu_dest_pass
  import grf_pkg::*;
(
  input  logic [DST_BITS-1:0] region,
  input  logic [1:0]          pass,
  input  logic [7:0]          lane_mask,
  output logic [6:0]          base_register,
  output logic [4:0]          start_offset,
  output logic                needs_second,
  output logic                full_write,
  output logic [2:0]          stride_log,      // log2 of HS times S
  output logic [1:0]          size_log
);

  logic [1:0]  hstride_code;
  logic [1:0]  size_code;
  logic [1:0]  hstride_log;
  logic [11:0] pass_start;
  logic [7:0]  last_byte;

  assign hstride_code = region[D_HSTRIDE +: 2];
  assign size_code = region[D_SIZE +: 2];
  assign hstride_log = (hstride_code == 2'd3) ? 2'd2 : (hstride_code == 2'd2) ? 2'd1 : 2'd0;
  assign size_log = (size_code == 2'd0) ? 2'd0 : (size_code == 2'd1) ? 2'd1 : 2'd2;
  assign stride_log = {1'b0, hstride_log} + {1'b0, size_log};

  // WINDOW
  assign pass_start = {region[D_REG +: 7], region[D_OFFSET +: 5]} + (12'(pass) << (stride_log + 3'd3));
  assign base_register = pass_start[11:5];
  assign start_offset = pass_start[4:0];

  // Lanes rise by the stride, so the last lane's last byte decides, except that
  // a 16-byte stride always folds lanes into the second register.
  assign last_byte = 8'(start_offset) + (8'd7 << stride_log) + (8'd1 << size_log) - 8'd1;
  assign needs_second = (stride_log == 3'd4) | (last_byte >= 8'd32);

  assign full_write = (start_offset == 5'd0) & (stride_log == 3'd2) & (size_log == 2'd2) & (&lane_mask);

endmodule
