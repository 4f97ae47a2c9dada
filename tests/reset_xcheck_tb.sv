module reset_xcheck_tb;
  localparam int RESET_MGMT_CYCLES = 16;    // twice the specification's shortest reset pulse
  localparam int ACTED_EDGES = 6;           // logic behind the port is in reset by the 6th edge
  localparam int RUN_CORE_CYCLES = 600;
  localparam logic [63:0] QUERY_FLIT = {4'h6, 8'h5a, 52'd0};

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic clk_mgmt = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_mgmt_n = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  always #0.5ns clk_core = ~clk_core;
  always #1.25ns clk_mgmt = ~clk_mgmt;

  // AXI
  // Payloads are unknown while their valid is low, and the ready inputs stay high.
  logic axi_awvalid;
  logic axi_awready = 1'b1;
  logic [3:0] axi_awid;
  logic [39:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic [2:0] axi_awsize;
  logic [1:0] axi_awburst;
  logic [3:0] axi_awcache;
  logic [2:0] axi_awprot;
  logic axi_wvalid;
  logic axi_wready = 1'b1;
  logic [511:0] axi_wdata;
  logic [63:0] axi_wstrb;
  logic axi_wlast;
  logic axi_bvalid = 1'b0;
  logic axi_bready;
  logic [3:0] axi_bid = 'x;
  logic [1:0] axi_bresp = 'x;
  logic axi_arvalid;
  logic axi_arready = 1'b1;
  logic [3:0] axi_arid;
  logic [39:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic [3:0] axi_arcache;
  logic [2:0] axi_arprot;
  logic axi_rvalid = 1'b0;
  logic axi_rready;
  logic [3:0] axi_rid = 'x;
  logic [511:0] axi_rdata = 'x;
  logic [1:0] axi_rresp = 'x;
  logic axi_rlast = 'x;

  // SNAPSHOT PORTS
  logic snp_rd_req_valid;
  logic snp_rd_req_ready = 1'b1;
  logic [1:0] snp_rd_req_unit;
  logic [17:0] snp_rd_req_addr;
  logic [2:0] snp_rd_req_tag;
  logic snp_rd_rsp_valid = 1'b0;
  logic snp_rd_rsp_ready;
  logic [2:0] snp_rd_rsp_tag = 'x;
  logic [511:0] snp_rd_rsp_data = 'x;
  logic snp_wr_valid;
  logic snp_wr_ready = 1'b1;
  logic [1:0] snp_wr_unit;
  logic [17:0] snp_wr_addr;
  logic [511:0] snp_wr_data;
  logic [63:0] snp_wr_strb;

  // DRAIN HANDSHAKES
  // The loop counters are unknown until the stores have drained, as the units need not hold them before.
  logic drn_issue_req;
  logic drn_issue_ack = 1'b0;
  logic drn_mtx_req;
  logic drn_mtx_ack = 1'b0;
  logic drn_vec_req;
  logic drn_vec_ack = 1'b0;
  logic drn_dma_ld_req;
  logic drn_dma_ld_ack = 1'b0;
  logic drn_dma_st_req;
  logic drn_dma_st_ack = 1'b0;
  logic drn_freeze;
  logic [255:0] drn_lc_mtx = 'x;
  logic [255:0] drn_lc_vec = 'x;
  logic [255:0] drn_lc_dma = 'x;
  logic drn_lc_req_valid = 1'b0;
  logic [1:0] drn_lc_req_unit = 'x;
  logic [2:0] drn_lc_req_index = 'x;
  logic drn_lc_rsp_valid;
  logic [31:0] drn_lc_rsp_data;

  // MANAGEMENT LINK
  logic mgmt_rx_valid = 1'b0;
  logic [63:0] mgmt_rx_data = 'x;
  logic mgmt_rx_last = 'x;
  logic mgmt_rx_credit;
  logic mgmt_tx_valid;
  logic [63:0] mgmt_tx_data;
  logic mgmt_tx_last;
  logic mgmt_tx_credit = 1'b0;

  tongs_cse u_dut (.*);

  // UNKNOWN CHECK
  // Each domain is checked in the middle of every cycle from the edge on which its reset has acted.
  int core_edges = 0;
  int mgmt_edges = 0;
  int core_samples = 0;
  int mgmt_samples = 0;
  int unknowns = 0;
  int unknown_samples [string];
  realtime first_unknown [string];

  function automatic void check_control(string name, logic value);
    if ($isunknown(value)) begin
      unknowns++;
      if (!unknown_samples.exists(name)) begin
        unknown_samples[name] = 0;
        first_unknown[name] = $realtime;
      end
      unknown_samples[name]++;
    end
  endfunction

  always @(posedge clk_core) core_edges++;
  always @(posedge clk_mgmt) mgmt_edges++;

  always @(negedge clk_core) begin
    if (core_edges >= ACTED_EDGES) begin
      core_samples++;
      check_control("axi_awvalid", axi_awvalid);
      check_control("axi_wvalid", axi_wvalid);
      check_control("axi_wlast", axi_wlast);
      check_control("axi_bready", axi_bready);
      check_control("axi_arvalid", axi_arvalid);
      check_control("axi_rready", axi_rready);
      check_control("snp_rd_req_valid", snp_rd_req_valid);
      check_control("snp_rd_rsp_ready", snp_rd_rsp_ready);
      check_control("snp_wr_valid", snp_wr_valid);
      check_control("drn_issue_req", drn_issue_req);
      check_control("drn_mtx_req", drn_mtx_req);
      check_control("drn_vec_req", drn_vec_req);
      check_control("drn_dma_ld_req", drn_dma_ld_req);
      check_control("drn_dma_st_req", drn_dma_st_req);
      check_control("drn_freeze", drn_freeze);
      check_control("drn_lc_rsp_valid", drn_lc_rsp_valid);
    end
  end

  always @(negedge clk_mgmt) begin
    if (mgmt_edges >= ACTED_EDGES) begin
      mgmt_samples++;
      check_control("mgmt_rx_credit", mgmt_rx_credit);
      check_control("mgmt_tx_valid", mgmt_tx_valid);
      check_control("mgmt_tx_last", mgmt_tx_last);
    end
  end

  // DRAIN UNITS
  // Each acknowledge follows its request two cycles later, once the core is out of reset.
  logic [4:0] requests;
  logic [4:0] requests_q;
  logic units_live = 1'b0;
  int freeze_cycles = 0;

  assign requests = {drn_dma_st_req, drn_dma_ld_req, drn_vec_req, drn_mtx_req, drn_issue_req};

  always @(posedge clk_core) begin
    requests_q <= requests;
    {drn_dma_st_ack, drn_dma_ld_ack, drn_vec_ack, drn_mtx_ack, drn_issue_ack} <= {5{units_live}} & requests_q;
    if (units_live && requests_q[4] && !drn_dma_st_ack) begin
      drn_lc_mtx <= {8{32'h1111_0000}};
      drn_lc_vec <= {8{32'h2222_0000}};
      drn_lc_dma <= {8{32'h3333_0000}};
    end
    if (drn_freeze === 1'b1) freeze_cycles++;
  end

  // COUNTS
  int rx_credits = 0;
  int tx_flits = 0;
  int lc_responses = 0;

  always @(posedge clk_mgmt) begin
    if (mgmt_rx_credit === 1'b1) rx_credits++;
    if (mgmt_tx_valid === 1'b1) tx_flits++;
  end

  always @(posedge clk_core) begin
    if (drn_lc_rsp_valid === 1'b1) lc_responses++;
  end

  // SEQUENCE
  initial begin
    $timeformat(-9, 1, " ns", 0);
    repeat (RESET_MGMT_CYCLES) @(posedge clk_mgmt);
    rst_core_n = 1'b1;
    rst_mgmt_n = 1'b1;
    $display("xcheck: both resets released at %t", $realtime);

    fork
      begin
        repeat (10) @(posedge clk_core);
        units_live = 1'b1;
        wait (freeze_cycles > 10);
        for (int i = 0; i < 8; i++) begin
          @(posedge clk_core);
          drn_lc_req_valid <= 1'b1;
          drn_lc_req_unit <= 2'(i / 3);
          drn_lc_req_index <= 3'(i);
        end
        @(posedge clk_core);
        drn_lc_req_valid <= 1'b0;
        drn_lc_req_unit <= 'x;
        drn_lc_req_index <= 'x;
      end
      begin
        wait (rx_credits == 8);
        @(posedge clk_mgmt);
        mgmt_rx_valid <= 1'b1;
        mgmt_rx_data <= QUERY_FLIT;
        mgmt_rx_last <= 1'b1;
        @(posedge clk_mgmt);
        mgmt_rx_valid <= 1'b0;
        mgmt_rx_data <= 'x;
        mgmt_rx_last <= 'x;
      end
    join_none

    repeat (RUN_CORE_CYCLES) @(posedge clk_core);

    // RESULT
    // The run counts only when the sequence has happened: eight credits granted and one returned for
    // the query, the drain frozen, eight loop counters answered and the two flits of the status sent.
    $display("xcheck: %0d core and %0d mgmt samples, %0d rx credits, %0d frozen cycles, %0d counter responses, %0d status flits",
             core_samples, mgmt_samples, rx_credits, freeze_cycles, lc_responses, tx_flits);
    foreach (unknown_samples[name]) begin
      $display("xcheck: %s unknown in %0d samples, first at %t", name, unknown_samples[name], first_unknown[name]);
    end
    if (unknowns != 0) $fatal(1, "xcheck: FAIL, %0d unknown samples of %0d outputs", unknowns, unknown_samples.num());
    if (rx_credits != 9 || freeze_cycles == 0 || lc_responses != 8 || tx_flits != 2) $fatal(1, "xcheck: FAIL, the sequence did not complete");
    $display("xcheck: PASS");
    $finish;
  end
endmodule
