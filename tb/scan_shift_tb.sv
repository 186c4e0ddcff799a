// Shifts a known pattern through every scan chain of a netlist at once.
`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int PATTERN = 128;               // bits shifted into each chain
  localparam int WALK = PATTERN / 2;          // the first half is a walking one, the rest random
  localparam real PERIOD = 10.0;

  function automatic int one_at(int chain);
    return 8 + (3 * chain) % (WALK - 16);
  endfunction

  function automatic string shifts(int count);
    return count < 0 ? "no" : $sformatf("%0d", count);
  endfunction

  function automatic int longest();
    int result = 0;
    foreach (LENGTH[chain]) result = LENGTH[chain] > result ? LENGTH[chain] : result;
    return result;
  endfunction

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = 'x;
  wire  [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

  // DESIGN
  // Functional inputs stay open. With the scan enable high every scan flop takes its scan input, so their
  // X values never reach a chain.
`ifdef GRF_TOP
  localparam string LEVEL = "grf_top";

  grf_top dut (
    .core_clk   (clk),
    .fab_clk    (clk),
    .csr_clk    (clk),
    .core_rst_n (1'b1),
    .fab_rst_n  (1'b1),
    .csr_rst_n  (1'b1),
    .scan_en    (scan_en),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  localparam string LEVEL = "grf_eu";

  grf_eu dut (
    .core_clk   (clk),
    .core_rst_n (1'b1),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // PATTERNS
  // Each chain carries its one at another bit of the walking half, so that no two neighbours match.
  bit pattern [CHAINS][PATTERN];

  // SHIFT
  // The bit driven before rising edge n+1 must show at scan_out after edge n+LENGTH. Every chain starts from
  // X, so scan_out must stay unknown until the first bit arrives.
  int mismatches [CHAINS];
  int first_known [CHAINS];
  int one_seen [CHAINS];

  initial begin
    int cycles;
    int failed;
    cycles = longest() + PATTERN;
    foreach (pattern[chain, index]) begin
      if (index < WALK) pattern[chain][index] = (index == one_at(chain));
      else pattern[chain][index] = 1'($urandom);
    end
    foreach (first_known[chain]) begin
      first_known[chain] = -1;
      one_seen[chain] = -1;
      mismatches[chain] = 0;
    end
    for (int edges = 0; edges <= cycles; edges++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        logic expected;
        index = edges - LENGTH[chain];
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) first_known[chain] = edges;
        if (index >= 0 && index < PATTERN) begin
          expected = pattern[chain][index] ^ INVERT[chain];
          if (scan_out[chain] !== expected) mismatches[chain]++;
          if (index < WALK && (scan_out[chain] ^ INVERT[chain]) === 1'b1 && one_seen[chain] < 0)
            one_seen[chain] = edges - one_at(chain);
        end
        scan_in[chain] = edges < PATTERN ? pattern[chain][edges] : 1'b0;
      end
      @(negedge clk);
    end

    // VERDICT
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && first_known[chain] == LENGTH[chain] && one_seen[chain] == LENGTH[chain]) begin
        $display("PASS scan chain %0d of %s: %0d flops, %0d bits arrived after exactly %0d shifts%s", chain, LEVEL,
                 LENGTH[chain], PATTERN, LENGTH[chain], INVERT[chain] ? ", inverted" : "");
      end else begin
        failed++;
        $display("FAIL scan chain %0d of %s: %0d flops, %0d of %0d bits wrong, known after %s, one after %s shifts",
                 chain, LEVEL, LENGTH[chain], mismatches[chain], PATTERN, shifts(first_known[chain]),
                 shifts(one_seen[chain]));
      end
    end
    if (failed) $error("scan shift: %0d of %0d chains failed", failed, CHAINS);
    else $display("scan shift: all %0d chains pass", CHAINS);
    $finish;
  end

endmodule
