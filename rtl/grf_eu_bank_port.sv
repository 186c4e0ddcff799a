// Port of one bank, where writeback writes and merge reads come before issue reads.
module grf_eu_bank_port (
  input  logic         issue_read,
  input  logic [5:0]   issue_word,
  input  logic         merge_read,
  input  logic [5:0]   merge_word,
  input  logic         result_write,
  input  logic [5:0]   result_word,
  input  logic [255:0] result_data,
  input  logic         return_write,
  input  logic [5:0]   return_word,
  input  logic [255:0] return_data,
  output logic         enable,
  output logic         write,
  output logic [5:0]   address,
  output logic [255:0] write_data
);

  // Issue sees the writeback claims a cycle ahead, so one requester at most is active
  assign enable = result_write | return_write | merge_read | issue_read;
  assign write = result_write | return_write;
  assign address = result_write ? result_word
                 : return_write ? return_word
                 : merge_read ? merge_word
                 : issue_word;
  assign write_data = result_write ? result_data : return_data;

endmodule
