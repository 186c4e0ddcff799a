// Resets the partition with every input idle and watches its control outputs for X.
`timescale 1ns/1ps

module grf_eu_xprop_tb;

  localparam int RESET_EDGES = 4;
  localparam int FIRST_CHECKED = 2;   // edges in reset before the outputs must be known
  localparam int WATCHED_EDGES = 64;  // edges after the reset pin rises

  // CLOCK
  logic core_clk = 1'b0;
  int   edges = 0;

  always begin
    #0.416 core_clk = 1'b1;
    edges++;
    #0.417 core_clk = 1'b0;
  end

  // PORTS
  // Idle inputs: no valid, no credit, no grant, data at zero, compression on.
  logic         core_rst_n = 1'b0;
  logic         disp_credit;
  logic         opnd_valid;
  logic [255:0] opnd_data0;
  logic [255:0] opnd_data1;
  logic [255:0] opnd_data2;
  logic [33:0]  opnd_info;
  logic         res_credit;
  logic         res_link;
  logic         ret_credit;
  logic         snd_req;
  logic         snd_valid;
  logic [31:0]  snd_desc;
  logic [511:0] snd_data;
  logic [1:0]   cmp_event;
  logic [7:0]   scan_out;

  grf_eu dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .disp_valid  (1'b0),
    .disp_data   (128'd0),
    .disp_credit (disp_credit),
    .opnd_valid  (opnd_valid),
    .opnd_data0  (opnd_data0),
    .opnd_data1  (opnd_data1),
    .opnd_data2  (opnd_data2),
    .opnd_info   (opnd_info),
    .opnd_credit (1'b0),
    .res_valid   (1'b0),
    .res_data    (256'd0),
    .res_info    (32'd0),
    .res_credit  (res_credit),
    .res_link    (res_link),
    .ret_valid   (1'b0),
    .ret_thread  (2'd0),
    .ret_reg     (7'd0),
    .ret_data    (512'd0),
    .ret_credit  (ret_credit),
    .snd_req     (snd_req),
    .snd_gnt     (1'b0),
    .snd_valid   (snd_valid),
    .snd_desc    (snd_desc),
    .snd_data    (snd_data),
    .cmp_enable  (2'b11),
    .cmp_event   (cmp_event),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  // WATCH
  string names [$];
  int    unknown [string];
  int    first [string];
  int    samples = 0;

  function automatic void note(string name, bit bad);
    if (!unknown.exists(name)) begin
      names.push_back(name);
      unknown[name] = 0;
      first[name] = -1;
    end
    if (bad) begin
      unknown[name]++;
      if (first[name] < 0) first[name] = edges;
    end
  endfunction

  always @(negedge core_clk) begin
    if (edges >= FIRST_CHECKED && edges <= RESET_EDGES + WATCHED_EDGES) begin
      samples++;
      note("disp_credit", $isunknown(disp_credit));
      note("opnd_valid", $isunknown(opnd_valid));
      note("res_credit", $isunknown(res_credit));
      note("res_link", $isunknown(res_link));
      note("ret_credit", $isunknown(ret_credit));
      note("snd_req", $isunknown(snd_req));
      note("snd_valid", $isunknown(snd_valid));
      note("cmp_event", $isunknown(cmp_event));
      note("scan_out", $isunknown(scan_out));
      note("opnd_data0/1/2, opnd_info while opnd_valid",
           opnd_valid === 1'b1 && $isunknown({opnd_data0, opnd_data1, opnd_data2, opnd_info}));
      note("snd_desc, snd_data while snd_valid", snd_valid === 1'b1 && $isunknown({snd_desc, snd_data}));
    end
  end

  // SEQUENCE
  initial begin
    int failed;
    wait (edges == RESET_EDGES);
    @(negedge core_clk) core_rst_n = 1'b1;
    wait (edges == RESET_EDGES + WATCHED_EDGES + 1);
    @(negedge core_clk);

    failed = 0;
    foreach (names[index]) begin
      string name;
      name = names[index];
      if (unknown[name] == 0) begin
        $display("PASS grf_eu %s: known in all %0d cycles from edge %0d of reset", name, samples, FIRST_CHECKED);
      end else begin
        failed++;
        $display("FAIL grf_eu %s: X in %0d of %0d cycles, first after edge %0d", name, unknown[name], samples,
                 first[name]);
      end
    end
    if (failed) $error("reset X check: %0d of %0d outputs unknown", failed, names.size());
    else $display("reset X check: all %0d outputs known", names.size());
    $finish;
  end

endmodule
