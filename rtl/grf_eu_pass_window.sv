// Bank set and bank words of a pass window.
module grf_eu_pass_window (
  input  logic [6:0] base_register,
  input  logic       needs_second,
  output logic [7:0] banks,
  output logic [3:0] even_word,     // word of the window's even register
  output logic [3:0] odd_word
);

  logic [6:0] next_register;

  assign next_register = base_register + 7'd1;
  assign banks = (8'd1 << base_register[2:0]) | (needs_second ? (8'd1 << next_register[2:0]) : 8'd0);
  assign even_word = base_register[0] ? next_register[6:3] : base_register[6:3];
  assign odd_word = base_register[0] ? base_register[6:3] : next_register[6:3];

endmodule
