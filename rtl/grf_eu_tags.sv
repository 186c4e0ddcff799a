// Uniform tag flops of the 512 registers, with decode lookups and write updates.
module grf_eu_tags (
  input  logic            clk,
  input  logic            rst_n,

  // LOOKUP
  input  logic [1:0]      lookup_thread,
  input  logic [2:0][6:0] lookup_register,
  output logic [2:0]      lookup_tag,

  // UPDATE
  input  logic [3:0]      update_valid,
  input  logic [3:0][1:0] update_thread,
  input  logic [3:0][6:0] update_register,
  input  logic [3:0]      update_value
);

  logic [511:0] tag_q;
  logic [511:0] tag_next;

  for (genvar s = 0; s < 3; s++) begin : g_lookup
    assign lookup_tag[s] = tag_q[{lookup_thread, lookup_register[s]}];
  end

  // Writers in one cycle always hold different banks, so never the same register
  always_comb begin
    tag_next = tag_q;
    for (int u = 0; u < 4; u++) begin
      if (update_valid[u]) begin
        tag_next[{update_thread[u], update_register[u]}] = update_value[u];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_q <= '0;
    end else begin
      tag_q <= tag_next;
    end
  end

endmodule
