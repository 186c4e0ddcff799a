// Source region decode into a lane pattern, a pass step and the first pass window.
module grf_eu_region
  import grf_pkg::*;
(
  input  logic [SRC_BITS-1:0] region,
  input  logic [1:0]          exec_size,
  output logic [1:0]          size_log,
  output logic [7:0][5:0]     lane_pattern,     // lane offsets from the pass start, modulo 64
  output logic [11:0]         pass_start,       // byte address of the first pass
  output logic [11:0]         pass_step,        // bytes from one pass to the next
  output logic                first_second,     // the first pass reads the second register
  output logic                replicated,
  output logic                single_position   // closed-form tag condition
);

  // FIELDS
  logic [6:0] register_number;
  logic [4:0] byte_offset;
  logic [2:0] vstride_code;
  logic [1:0] width_log;
  logic [1:0] hstride_code;
  logic [1:0] size_code;

  assign register_number = region[R_REG +: 7];
  assign byte_offset = region[R_OFFSET +: 5];
  assign vstride_code = region[R_VSTRIDE +: 3];
  assign width_log = region[R_WIDTH +: 2];
  assign hstride_code = region[R_HSTRIDE +: 2];
  assign size_code = region[R_SIZE +: 2];

  // STRIDES AS SHIFTS
  logic       vstride_zero;
  logic       hstride_zero;
  logic [2:0] vstride_log;
  logic [1:0] hstride_log;
  logic [3:0] row_shift;
  logic [2:0] column_shift;

  assign size_log = (size_code == 2'd0) ? 2'd0 : (size_code == 2'd1) ? 2'd1 : 2'd2;
  assign vstride_zero = (vstride_code == 3'd0);
  assign hstride_zero = (hstride_code == 2'd0);
  assign vstride_log = vstride_code - 3'd1;
  assign hstride_log = (hstride_code == 2'd3) ? 2'd2 : (hstride_code == 2'd2) ? 2'd1 : 2'd0;
  assign row_shift = {1'b0, vstride_log} + {2'b00, size_log};
  assign column_shift = {1'b0, hstride_log} + {1'b0, size_log};

  assign replicated = vstride_zero & hstride_zero;

  // LANE PATTERN
  logic [2:0] width_mask;

  assign width_mask = 3'((4'd1 << width_log) - 4'd1);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [2:0]  row;
    logic [2:0]  column;
    logic [11:0] row_bytes;
    logic [11:0] column_bytes;

    assign row = 3'(lane) >> width_log;
    assign column = 3'(lane) & width_mask;
    assign row_bytes = vstride_zero ? 12'd0 : (12'(row) << row_shift);
    assign column_bytes = hstride_zero ? 12'd0 : (12'(column) << column_shift);
    assign lane_pattern[lane] = 6'(row_bytes + column_bytes);
  end

  // FIRST PASS AND STEP
  logic [3:0] step_shift;

  assign pass_start = {register_number, byte_offset};
  assign step_shift = 4'd3 - {2'b00, width_log} + row_shift;
  assign pass_step = vstride_zero ? 12'd0 : (12'd1 << step_shift);

  grf_eu_span u_span (
    .start_offset (byte_offset),
    .lane_pattern (lane_pattern),
    .size_log     (size_log),
    .needs_second (first_second)
  );

  // TAG CONDITION
  // Spans of 32 bytes or more fail at once, so the sum needs only six bits.
  logic [2:0]  exec_log;
  logic [2:0]  row_count_log;
  logic [4:0]  rows_less_one;
  logic [13:0] row_span;
  logic [13:0] column_span;
  logic        span_overflow;
  logic [7:0]  last_byte;
  logic        fits_register;
  logic        fits_dword;
  logic        vertical_aligned;
  logic        horizontal_aligned;

  assign exec_log = (exec_size == 2'd0) ? 3'd3 : (exec_size == 2'd1) ? 3'd4 : 3'd5;
  assign row_count_log = exec_log - {1'b0, width_log};
  assign rows_less_one = 5'((6'd1 << row_count_log) - 6'd1);
  assign row_span = vstride_zero ? 14'd0 : (14'(rows_less_one) << row_shift);
  assign column_span = hstride_zero ? 14'd0 : (14'(width_mask) << column_shift);
  assign span_overflow = (|row_span[13:6]) | (|column_span[13:6]);
  assign last_byte = {3'd0, byte_offset} + {2'd0, row_span[5:0]} + {2'd0, column_span[5:0]} + (8'd1 << size_log);
  assign fits_register = !span_overflow & (last_byte <= 8'd32);
  assign fits_dword = ({1'b0, byte_offset[1:0]} + (3'd1 << size_log)) <= 3'd4;
  assign vertical_aligned = vstride_zero | (row_shift >= 4'd2) | (rows_less_one == 5'd0);
  assign horizontal_aligned = hstride_zero | (column_shift >= 3'd2) | (width_log == 2'd0);
  assign single_position = fits_register & fits_dword & vertical_aligned & horizontal_aligned;

endmodule
