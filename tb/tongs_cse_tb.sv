module tongs_cse_tb;
  import tongs_model::*;
  import tongs_bench_pkg::*;
  import tongs_runs_pkg::*;

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic clk_mgmt = 1'b0;
  logic rst_core_n;
  logic rst_mgmt_n;
  logic scan_en = 1'b0;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // AXI
  logic axi_awvalid;
  logic axi_awready;
  logic [3:0] axi_awid;
  logic [39:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic [2:0] axi_awsize;
  logic [1:0] axi_awburst;
  logic [3:0] axi_awcache;
  logic [2:0] axi_awprot;
  logic axi_wvalid;
  logic axi_wready;
  logic [511:0] axi_wdata;
  logic [63:0] axi_wstrb;
  logic axi_wlast;
  logic axi_bvalid;
  logic axi_bready;
  logic [3:0] axi_bid;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [3:0] axi_arid;
  logic [39:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic [3:0] axi_arcache;
  logic [2:0] axi_arprot;
  logic axi_rvalid;
  logic axi_rready;
  logic [3:0] axi_rid;
  logic [511:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rlast;

  // SNAPSHOT PORTS
  logic snp_rd_req_valid;
  logic snp_rd_req_ready;
  logic [1:0] snp_rd_req_unit;
  logic [17:0] snp_rd_req_addr;
  logic [2:0] snp_rd_req_tag;
  logic snp_rd_rsp_valid;
  logic snp_rd_rsp_ready;
  logic [2:0] snp_rd_rsp_tag;
  logic [511:0] snp_rd_rsp_data;
  logic snp_wr_valid;
  logic snp_wr_ready;
  logic [1:0] snp_wr_unit;
  logic [17:0] snp_wr_addr;
  logic [511:0] snp_wr_data;
  logic [63:0] snp_wr_strb;

  // DRAIN HANDSHAKES
  logic drn_issue_req;
  logic drn_issue_ack;
  logic drn_mtx_req;
  logic drn_mtx_ack;
  logic drn_vec_req;
  logic drn_vec_ack;
  logic drn_dma_ld_req;
  logic drn_dma_ld_ack;
  logic drn_dma_st_req;
  logic drn_dma_st_ack;
  logic drn_freeze;
  logic [255:0] drn_lc_mtx;
  logic [255:0] drn_lc_vec;
  logic [255:0] drn_lc_dma;
  logic drn_lc_req_valid;
  logic [1:0] drn_lc_req_unit;
  logic [2:0] drn_lc_req_index;
  logic drn_lc_rsp_valid;
  logic [31:0] drn_lc_rsp_data;

  // MANAGEMENT LINK
  logic mgmt_rx_valid;
  logic [63:0] mgmt_rx_data;
  logic mgmt_rx_last;
  logic mgmt_rx_credit;
  logic mgmt_tx_valid;
  logic [63:0] mgmt_tx_data;
  logic mgmt_tx_last;
  logic mgmt_tx_credit;

  tongs_cse dut (.*);

  // NEIGHBOURS
  tongs_axi_memory u_memory (
    .clk(clk_core), .rst_n(rst_core_n),
    .awvalid(axi_awvalid), .awready(axi_awready), .awid(axi_awid), .awaddr(axi_awaddr), .awlen(axi_awlen),
    .wvalid(axi_wvalid), .wready(axi_wready), .wdata(axi_wdata), .wstrb(axi_wstrb), .wlast(axi_wlast),
    .bvalid(axi_bvalid), .bready(axi_bready), .bid(axi_bid), .bresp(axi_bresp),
    .arvalid(axi_arvalid), .arready(axi_arready), .arid(axi_arid), .araddr(axi_araddr), .arlen(axi_arlen),
    .rvalid(axi_rvalid), .rready(axi_rready), .rid(axi_rid), .rdata(axi_rdata), .rresp(axi_rresp), .rlast(axi_rlast)
  );

  tongs_axi_checker u_axi_checker (
    .clk(clk_core), .rst_n(rst_core_n),
    .awvalid(axi_awvalid), .awready(axi_awready), .awid(axi_awid), .awaddr(axi_awaddr), .awlen(axi_awlen),
    .awsize(axi_awsize), .awburst(axi_awburst), .awcache(axi_awcache), .awprot(axi_awprot),
    .wvalid(axi_wvalid), .wready(axi_wready), .wdata(axi_wdata), .wstrb(axi_wstrb), .wlast(axi_wlast),
    .bvalid(axi_bvalid), .bready(axi_bready), .bid(axi_bid),
    .arvalid(axi_arvalid), .arready(axi_arready), .arid(axi_arid), .araddr(axi_araddr), .arlen(axi_arlen),
    .arsize(axi_arsize), .arburst(axi_arburst), .arcache(axi_arcache), .arprot(axi_arprot),
    .rvalid(axi_rvalid), .rready(axi_rready), .rlast(axi_rlast)
  );

  tongs_snapshot_units u_units (
    .clk(clk_core), .rst_n(rst_core_n),
    .rd_req_valid(snp_rd_req_valid), .rd_req_ready(snp_rd_req_ready), .rd_req_unit(snp_rd_req_unit),
    .rd_req_addr(snp_rd_req_addr), .rd_req_tag(snp_rd_req_tag),
    .rd_rsp_valid(snp_rd_rsp_valid), .rd_rsp_ready(snp_rd_rsp_ready), .rd_rsp_tag(snp_rd_rsp_tag),
    .rd_rsp_data(snp_rd_rsp_data),
    .wr_valid(snp_wr_valid), .wr_ready(snp_wr_ready), .wr_unit(snp_wr_unit), .wr_addr(snp_wr_addr),
    .wr_data(snp_wr_data), .wr_strb(snp_wr_strb)
  );

  tongs_snapshot_checker u_snapshot_checker (
    .clk(clk_core), .rst_n(rst_core_n),
    .rd_req_valid(snp_rd_req_valid), .rd_req_ready(snp_rd_req_ready), .rd_req_unit(snp_rd_req_unit),
    .rd_req_addr(snp_rd_req_addr), .rd_req_tag(snp_rd_req_tag),
    .rd_rsp_valid(snp_rd_rsp_valid), .rd_rsp_ready(snp_rd_rsp_ready), .rd_rsp_tag(snp_rd_rsp_tag),
    .rd_rsp_data(snp_rd_rsp_data),
    .wr_valid(snp_wr_valid), .wr_ready(snp_wr_ready), .wr_unit(snp_wr_unit), .wr_addr(snp_wr_addr),
    .wr_data(snp_wr_data), .wr_strb(snp_wr_strb)
  );

  tongs_drain_units u_drain (
    .clk(clk_core), .rst_n(rst_core_n),
    .issue_req(drn_issue_req), .issue_ack(drn_issue_ack), .mtx_req(drn_mtx_req), .mtx_ack(drn_mtx_ack),
    .vec_req(drn_vec_req), .vec_ack(drn_vec_ack), .dma_ld_req(drn_dma_ld_req), .dma_ld_ack(drn_dma_ld_ack),
    .dma_st_req(drn_dma_st_req), .dma_st_ack(drn_dma_st_ack), .freeze(drn_freeze),
    .lc_mtx(drn_lc_mtx), .lc_vec(drn_lc_vec), .lc_dma(drn_lc_dma),
    .lc_req_valid(drn_lc_req_valid), .lc_req_unit(drn_lc_req_unit), .lc_req_index(drn_lc_req_index),
    .lc_rsp_valid(drn_lc_rsp_valid), .lc_rsp_data(drn_lc_rsp_data), .port_ready(axi_rready && snp_rd_rsp_ready)
  );

  tongs_link_partner u_partner (
    .clk(clk_mgmt), .rst_n(rst_mgmt_n),
    .rx_valid(mgmt_rx_valid), .rx_data(mgmt_rx_data), .rx_last(mgmt_rx_last), .rx_credit(mgmt_rx_credit),
    .tx_valid(mgmt_tx_valid), .tx_data(mgmt_tx_data), .tx_last(mgmt_tx_last), .tx_credit(mgmt_tx_credit)
  );

  localparam int CORE_OUTPUTS = 1 + 40 + 8 + 1 + 512 + 64 + 1 + 1 + 1 + 40 + 8 + 1 + 1 + 2 + 18 + 3 + 1 + 1 + 2 + 18
                                + 512 + 64 + 6 + 1 + 32;
  localparam int MGMT_OUTPUTS = 1 + 1 + 64 + 1;

  tongs_port_monitor #(.CORE_WIDTH(CORE_OUTPUTS), .MGMT_WIDTH(MGMT_OUTPUTS)) u_monitor (
    .clk_core(clk_core), .clk_mgmt(clk_mgmt), .rst_core_n(rst_core_n), .rst_mgmt_n(rst_mgmt_n),
    .core_outputs({axi_awvalid, axi_awaddr, axi_awlen, axi_wvalid, axi_wdata, axi_wstrb, axi_wlast, axi_bready,
                   axi_arvalid, axi_araddr, axi_arlen, axi_rready, snp_rd_req_valid, snp_rd_req_unit,
                   snp_rd_req_addr, snp_rd_req_tag, snp_rd_rsp_ready, snp_wr_valid, snp_wr_unit, snp_wr_addr,
                   snp_wr_data, snp_wr_strb, drn_issue_req, drn_mtx_req, drn_vec_req, drn_dma_ld_req, drn_dma_st_req,
                   drn_freeze, drn_lc_rsp_valid, drn_lc_rsp_data}),
    .mgmt_outputs({mgmt_rx_credit, mgmt_tx_valid, mgmt_tx_data, mgmt_tx_last}),
    .core_handshakes({axi_awvalid, axi_wvalid, axi_bready, axi_arvalid, axi_rready, snp_rd_req_valid,
                      snp_rd_rsp_ready, snp_wr_valid, drn_lc_rsp_valid}),
    .mgmt_handshakes({mgmt_rx_credit, mgmt_tx_valid}),
    .drain_outputs({drn_freeze, drn_dma_st_req, drn_dma_ld_req, drn_vec_req, drn_mtx_req, drn_issue_req})
  );

  // CLOCK GENERATION
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  // The management clock starts at an offset, so its edges never meet the core's.
  initial begin
    #(0.3);
    forever begin
      #(mgmt_period / 2.0);
      clk_mgmt = ~clk_mgmt;
    end
  end

  assign rst_core_n = rst_core_level;
  assign rst_mgmt_n = rst_mgmt_level;

  // FUNCTIONAL MODE
  // The mutant proofs take scan_en as low, so every run must keep it there.
  always @(posedge clk_core)
    if (scan_en !== 1'b0)
      fail("mode", "scan_en rose in a functional run");

  // SIGNALS FOR THE RUNS
  always @(posedge clk_mgmt) begin
    while (received_packets.size() > 0)
      tongs_runs::judge(received_packets.pop_front());
    -> mgmt_edge;
  end

  always @(posedge clk_core) begin
    freeze_level = drn_freeze;
    -> core_edge;
  end

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      w_bursts_done = 0;
      w_beat_in_burst = 0;
      b_received = 0;
      r_beats_open = 0;
    end else begin
      if (axi_wvalid && axi_wready)
        w_beat_in_burst = axi_wlast ? 0 : w_beat_in_burst + 1;
      if (axi_wvalid && axi_wready && axi_wlast)
        w_bursts_done++;
      if (axi_bvalid && axi_bready)
        b_received++;
      if (axi_arvalid && axi_arready)
        r_beats_open += axi_arlen + 1;
      if (axi_rvalid && axi_rready)
        r_beats_open--;
    end
  end

  // MAIN
  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    seed_random(seed);
    if (!self_test())
      fail("model", "the reference model fails its CRC self test");
    $display("INFO run %s seed %0d clk_core %0.3f ns clk_mgmt %0.3f ns", test_name, seed, core_period, mgmt_period);
    fork
      begin
        while ($realtime < watchdog_ns)
          #(watchdog_ns - $realtime);
        $display("BENCH FAIL: watchdog after %0.0f ns in run %s", watchdog_ns, test_name);
        $error("run %s hung", test_name);
        $finish;
      end
    join_none
    tongs_runs::run(test_name);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", error_count, test_name);
      $error("run %s failed", test_name);
    end
    $finish;
  end

endmodule
