module scan_shift_tb;
  localparam int CHAINS = 16;
  localparam int MOST_FLOPS = 4096;
  localparam realtime HALF_PERIOD = 5ns;   // clk_scan, 100 MHz

  // SHIFT CLOCK
  // Both clock ports carry clk_scan, each behind its own source latency.
  logic clk_scan = 1'b0;
  logic clk_core = 1'b0;
  logic clk_mgmt = 1'b0;
  realtime core_latency;
  realtime mgmt_latency;

  always #(HALF_PERIOD) clk_scan = ~clk_scan;
  always @(clk_scan) clk_core <= #(core_latency) clk_scan;
  always @(clk_scan) clk_mgmt <= #(mgmt_latency) clk_scan;

  // DESIGN
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  tongs_cse u_dut (
    .clk_core         (clk_core),
    .clk_mgmt         (clk_mgmt),
    .rst_core_n       (1'b1),
    .rst_mgmt_n       (1'b1),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .axi_awready      (1'b0),
    .axi_wready       (1'b0),
    .axi_bvalid       (1'b0),
    .axi_bid          (4'd0),
    .axi_bresp        (2'd0),
    .axi_arready      (1'b0),
    .axi_rvalid       (1'b0),
    .axi_rid          (4'd0),
    .axi_rdata        (512'd0),
    .axi_rresp        (2'd0),
    .axi_rlast        (1'b0),
    .snp_rd_req_ready (1'b0),
    .snp_rd_rsp_valid (1'b0),
    .snp_rd_rsp_tag   (3'd0),
    .snp_rd_rsp_data  (512'd0),
    .snp_wr_ready     (1'b0),
    .drn_issue_ack    (1'b0),
    .drn_mtx_ack      (1'b0),
    .drn_vec_ack      (1'b0),
    .drn_dma_ld_ack   (1'b0),
    .drn_dma_st_ack   (1'b0),
    .drn_lc_mtx       (256'd0),
    .drn_lc_vec       (256'd0),
    .drn_lc_dma       (256'd0),
    .drn_lc_req_valid (1'b0),
    .drn_lc_req_unit  (2'd0),
    .drn_lc_req_index (3'd0),
    .mgmt_rx_valid    (1'b0),
    .mgmt_rx_data     (64'd0),
    .mgmt_rx_last     (1'b0),
    .mgmt_tx_credit   (1'b0)
  );

  // CHAINS
  // One line a chain: scan flops, inversion parity from scan_in to scan_out, lockup latches.
  int flops [CHAINS];
  bit invert [CHAINS];
  bit pattern [CHAINS][3*MOST_FLOPS];
  int checked [CHAINS];
  int errors [CHAINS];

  initial begin
    string chain_file;
    int file;
    int parity;
    int latches;
    int longest;
    int seed;
    int core_ps;
    int mgmt_ps;
    int cycles;
    int total_checked;
    int total_errors;
    bit expected;

    if (!$value$plusargs("chains=%s", chain_file)) $fatal(1, "shift: no +chains=FILE");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("core_latency_ps=%d", core_ps)) core_ps = 0;
    if (!$value$plusargs("mgmt_latency_ps=%d", mgmt_ps)) mgmt_ps = 0;
    core_latency = core_ps * 1ps;
    mgmt_latency = mgmt_ps * 1ps;

    file = $fopen(chain_file, "r");
    if (file == 0) $fatal(1, "shift: cannot open %s", chain_file);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if ($fscanf(file, "%d %d %d", flops[c], parity, latches) != 3) $fatal(1, "shift: %s has no line for chain %0d", chain_file, c);
      if (flops[c] < 1 || flops[c] > MOST_FLOPS) $fatal(1, "shift: chain %0d has %0d flops", c, flops[c]);
      invert[c] = parity[0];
      if (flops[c] > longest) longest = flops[c];
    end
    $fclose(file);

    // PATTERN
    // Every chain is flushed with three times its longest length of random bits, so each flop
    // takes about two chain lengths of data and a wrong length or order shows at scan_out.
    cycles = 3 * longest;
    void'($urandom(seed));
    for (int c = 0; c < CHAINS; c++) begin
      for (int i = 0; i < cycles; i++) begin
        pattern[c][i] = 1'($urandom);
      end
    end
    $display("shift: %0d cycles of clk_scan, clk_core %0d ps and clk_mgmt %0d ps behind it, seed %0d", cycles, core_ps, mgmt_ps, seed);

    // SHIFT AND COMPARE
    // scan_out is read and scan_in changed at the falling edge of clk_scan, half a period from
    // either delayed clock.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_scan);
      for (int c = 0; c < CHAINS; c++) begin
        if (cycle >= flops[c]) begin
          expected = pattern[c][cycle - flops[c]] ^ invert[c];
          checked[c]++;
          if (scan_out[c] !== expected) begin
            errors[c]++;
            if (errors[c] <= 3) $display("shift: chain %0d, cycle %0d, scan_out %b, expected %b", c, cycle, scan_out[c], expected);
          end
        end
        scan_in[c] = pattern[c][cycle];
      end
    end

    // RESULT
    total_checked = 0;
    total_errors = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("shift: chain %2d, %4d flops, inverted %0d, %4d bits checked, %0d wrong", c, flops[c], invert[c], checked[c], errors[c]);
      total_checked += checked[c];
      total_errors += errors[c];
    end
    if (total_errors != 0) $fatal(1, "shift: FAIL, %0d of %0d bits wrong", total_errors, total_checked);
    $display("shift: PASS, %0d bits checked on %0d chains", total_checked, CHAINS);
    $finish;
  end
endmodule
