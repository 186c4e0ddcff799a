// Resets the cluster top with every input idle and watches its control outputs for X.
`timescale 1ns/1ps

module grf_top_xprop_tb;

  localparam int EUS = 6;
  // The reset pins stay low for ten csr_clk cycles. Checks start once every domain has seen six edges of
  // its clock in reset, which covers the synchronizers and the output registers.
  localparam int RESET_EDGES = 48;     // core_clk edges, 40 ns
  localparam int FIRST_CHECKED = 30;   // core_clk edges, 25 ns
  localparam int WATCHED_EDGES = 320;  // core_clk edges after the reset pins rise

  // CLOCKS
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic csr_clk = 1'b0;
  int   edges = 0;

  always begin
    #0.416 core_clk = 1'b1;
    edges++;
    #0.417 core_clk = 1'b0;
  end

  always #0.5 fab_clk = ~fab_clk;
  always #2.0 csr_clk = ~csr_clk;

  // PORTS
  // Idle inputs: no valid, request or credit, data at zero, test off.
  logic                 rst_n = 1'b0;
  logic [EUS-1:0]       disp_ready;
  logic [EUS-1:0]       opnd_valid;
  logic [255:0]         opnd_data0 [EUS];
  logic [255:0]         opnd_data1 [EUS];
  logic [255:0]         opnd_data2 [EUS];
  logic [33:0]          opnd_info [EUS];
  logic [EUS-1:0]       res_credit;
  logic [EUS-1:0]       res_link;
  logic [5:0]           ret_credit;
  logic                 ret_link;
  logic                 snd_valid;
  logic [2:0]           snd_eu;
  logic [31:0]          snd_desc;
  logic [511:0]         snd_data;
  logic                 snd_link;
  logic [575:0]         fab_out;
  logic                 csr_ack;
  logic [31:0]          csr_rdata;
  logic [11:0]          scan_out;

  grf_top dut (
    .core_clk        (core_clk),
    .fab_clk         (fab_clk),
    .csr_clk         (csr_clk),
    .core_rst_n      (rst_n),
    .fab_rst_n       (rst_n),
    .csr_rst_n       (rst_n),
    .eu0_disp_valid  (1'b0),
    .eu0_disp_data   (128'd0),
    .eu0_disp_ready  (disp_ready[0]),
    .eu0_opnd_valid  (opnd_valid[0]),
    .eu0_opnd_data0  (opnd_data0[0]),
    .eu0_opnd_data1  (opnd_data1[0]),
    .eu0_opnd_data2  (opnd_data2[0]),
    .eu0_opnd_info   (opnd_info[0]),
    .eu0_opnd_credit (1'b0),
    .eu0_res_valid   (1'b0),
    .eu0_res_data    (256'd0),
    .eu0_res_info    (32'd0),
    .eu0_res_credit  (res_credit[0]),
    .eu0_res_link    (res_link[0]),
    .eu1_disp_valid  (1'b0),
    .eu1_disp_data   (128'd0),
    .eu1_disp_ready  (disp_ready[1]),
    .eu1_opnd_valid  (opnd_valid[1]),
    .eu1_opnd_data0  (opnd_data0[1]),
    .eu1_opnd_data1  (opnd_data1[1]),
    .eu1_opnd_data2  (opnd_data2[1]),
    .eu1_opnd_info   (opnd_info[1]),
    .eu1_opnd_credit (1'b0),
    .eu1_res_valid   (1'b0),
    .eu1_res_data    (256'd0),
    .eu1_res_info    (32'd0),
    .eu1_res_credit  (res_credit[1]),
    .eu1_res_link    (res_link[1]),
    .eu2_disp_valid  (1'b0),
    .eu2_disp_data   (128'd0),
    .eu2_disp_ready  (disp_ready[2]),
    .eu2_opnd_valid  (opnd_valid[2]),
    .eu2_opnd_data0  (opnd_data0[2]),
    .eu2_opnd_data1  (opnd_data1[2]),
    .eu2_opnd_data2  (opnd_data2[2]),
    .eu2_opnd_info   (opnd_info[2]),
    .eu2_opnd_credit (1'b0),
    .eu2_res_valid   (1'b0),
    .eu2_res_data    (256'd0),
    .eu2_res_info    (32'd0),
    .eu2_res_credit  (res_credit[2]),
    .eu2_res_link    (res_link[2]),
    .eu3_disp_valid  (1'b0),
    .eu3_disp_data   (128'd0),
    .eu3_disp_ready  (disp_ready[3]),
    .eu3_opnd_valid  (opnd_valid[3]),
    .eu3_opnd_data0  (opnd_data0[3]),
    .eu3_opnd_data1  (opnd_data1[3]),
    .eu3_opnd_data2  (opnd_data2[3]),
    .eu3_opnd_info   (opnd_info[3]),
    .eu3_opnd_credit (1'b0),
    .eu3_res_valid   (1'b0),
    .eu3_res_data    (256'd0),
    .eu3_res_info    (32'd0),
    .eu3_res_credit  (res_credit[3]),
    .eu3_res_link    (res_link[3]),
    .eu4_disp_valid  (1'b0),
    .eu4_disp_data   (128'd0),
    .eu4_disp_ready  (disp_ready[4]),
    .eu4_opnd_valid  (opnd_valid[4]),
    .eu4_opnd_data0  (opnd_data0[4]),
    .eu4_opnd_data1  (opnd_data1[4]),
    .eu4_opnd_data2  (opnd_data2[4]),
    .eu4_opnd_info   (opnd_info[4]),
    .eu4_opnd_credit (1'b0),
    .eu4_res_valid   (1'b0),
    .eu4_res_data    (256'd0),
    .eu4_res_info    (32'd0),
    .eu4_res_credit  (res_credit[4]),
    .eu4_res_link    (res_link[4]),
    .eu5_disp_valid  (1'b0),
    .eu5_disp_data   (128'd0),
    .eu5_disp_ready  (disp_ready[5]),
    .eu5_opnd_valid  (opnd_valid[5]),
    .eu5_opnd_data0  (opnd_data0[5]),
    .eu5_opnd_data1  (opnd_data1[5]),
    .eu5_opnd_data2  (opnd_data2[5]),
    .eu5_opnd_info   (opnd_info[5]),
    .eu5_opnd_credit (1'b0),
    .eu5_res_valid   (1'b0),
    .eu5_res_data    (256'd0),
    .eu5_res_info    (32'd0),
    .eu5_res_credit  (res_credit[5]),
    .eu5_res_link    (res_link[5]),
    .ret_valid       (1'b0),
    .ret_eu          (3'd0),
    .ret_thread      (2'd0),
    .ret_reg         (7'd0),
    .ret_data        (512'd0),
    .ret_credit      (ret_credit),
    .ret_link        (ret_link),
    .snd_valid       (snd_valid),
    .snd_eu          (snd_eu),
    .snd_desc        (snd_desc),
    .snd_data        (snd_data),
    .snd_link        (snd_link),
    .snd_credit      (1'b0),
    .fab_in          (576'd0),
    .fab_out         (fab_out),
    .csr_req         (1'b0),
    .csr_write       (1'b0),
    .csr_addr        (8'd0),
    .csr_wdata       (32'd0),
    .csr_ack         (csr_ack),
    .csr_rdata       (csr_rdata),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         (12'd0),
    .scan_out        (scan_out)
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
      for (int eu = 0; eu < EUS; eu++) begin
        note($sformatf("eu%0d_disp_ready", eu), $isunknown(disp_ready[eu]));
        note($sformatf("eu%0d_opnd_valid", eu), $isunknown(opnd_valid[eu]));
        note($sformatf("eu%0d_res_credit", eu), $isunknown(res_credit[eu]));
        note($sformatf("eu%0d_res_link", eu), $isunknown(res_link[eu]));
        note($sformatf("eu%0d_opnd_data0/1/2, eu%0d_opnd_info while eu%0d_opnd_valid", eu, eu, eu),
             opnd_valid[eu] === 1'b1
             && $isunknown({opnd_data0[eu], opnd_data1[eu], opnd_data2[eu], opnd_info[eu]}));
      end
      note("ret_credit", $isunknown(ret_credit));
      note("ret_link", $isunknown(ret_link));
      note("snd_valid", $isunknown(snd_valid));
      note("snd_link", $isunknown(snd_link));
      note("csr_ack", $isunknown(csr_ack));
      note("scan_out", $isunknown(scan_out));
      note("snd_eu, snd_desc, snd_data while snd_valid",
           snd_valid === 1'b1 && $isunknown({snd_eu, snd_desc, snd_data}));
      note("csr_rdata while csr_ack", csr_ack === 1'b1 && $isunknown(csr_rdata));
    end
  end

  // SEQUENCE
  initial begin
    int failed;
    wait (edges == RESET_EDGES);
    @(negedge core_clk) rst_n = 1'b1;
    wait (edges == RESET_EDGES + WATCHED_EDGES + 1);
    @(negedge core_clk);

    failed = 0;
    foreach (names[index]) begin
      string name;
      name = names[index];
      if (unknown[name] == 0) begin
        $display("PASS grf_top %s: known in all %0d cycles from edge %0d of reset", name, samples, FIRST_CHECKED);
      end else begin
        failed++;
        $display("FAIL grf_top %s: X in %0d of %0d cycles, first after edge %0d", name, unknown[name], samples,
                 first[name]);
      end
    end
    if (failed) $error("reset X check: %0d of %0d outputs unknown", failed, names.size());
    else $display("reset X check: all %0d outputs known", names.size());
    $finish;
  end

endmodule
