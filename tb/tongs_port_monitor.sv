module tongs_port_monitor #(
  parameter int CORE_WIDTH = 1,
  parameter int MGMT_WIDTH = 1
) (
  input logic                  clk_core,
  input logic                  clk_mgmt,
  input logic                  rst_core_n,
  input logic                  rst_mgmt_n,
  input logic [CORE_WIDTH-1:0] core_outputs,
  input logic [MGMT_WIDTH-1:0] mgmt_outputs,
  input logic [8:0]            core_handshakes,
  input logic [1:0]            mgmt_handshakes,
  input logic [5:0]            drain_outputs       // freeze, dma_st, dma_ld, vec, mtx, issue
);
  import tongs_bench_pkg::*;

  localparam int CLOSE_EDGES = 6;        // three sync flops, the port flop, one edge of margin
  localparam int STAY_CLOSED_EDGES = 3;
  localparam int DRAIN_RESET_EDGES = 8;

  realtime core_edge = -1.0;
  realtime mgmt_edge = -1.0;
  bit edges_judged = '0;
  int core_reset_edges = '0;
  int mgmt_reset_edges = '0;
  int core_release_edges = 100;
  int mgmt_release_edges = 100;

  // Set once the first reset has acted on both domains.
  always @(posedge clk_core)
    if (core_checks_on && mgmt_checks_on)
      edges_judged = 1;

  always @(posedge clk_core)
    core_edge = $realtime;

  always @(posedge clk_mgmt)
    mgmt_edge = $realtime;

  always @(core_outputs)
    if (edges_judged && $realtime != core_edge)
      fail("reset", $sformatf("a core-domain output changed at %0.3f ns, off the clk_core edge at %0.3f ns",
                              $realtime, core_edge));

  always @(mgmt_outputs)
    if (edges_judged && $realtime != mgmt_edge)
      fail("reset", $sformatf("a mgmt-domain output changed at %0.3f ns, off the clk_mgmt edge at %0.3f ns",
                              $realtime, mgmt_edge));

  // PORT CLOSING
  // The readies are high whenever the core port is open, so with all three low it is closed, and every valid of
  // the port must be low in that cycle, the loop-counter response included.
  localparam logic [8:0] CORE_VALIDS = 9'b110101011;

  always @(posedge clk_core)
    if (edges_judged && core_handshakes[6] === 1'b0 && core_handshakes[4] === 1'b0 && core_handshakes[2] === 1'b0
        && (core_handshakes & CORE_VALIDS) !== '0)
      fail("reset", $sformatf("a closed port's valid outputs are low: valids %b (drn_lc_rsp_valid last) high while %s",
                              core_handshakes & CORE_VALIDS, "axi_bready, axi_rready and snp_rd_rsp_ready are low"));

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_reset_edges++;
      core_release_edges = 0;
      if (edges_judged && core_reset_edges >= CLOSE_EDGES && core_handshakes !== '0)
        fail("reset", $sformatf("core handshake outputs %b open %0d edges into the core reset", core_handshakes,
                                core_reset_edges));
      if (edges_judged && core_reset_edges >= DRAIN_RESET_EDGES && drain_outputs !== 6'b000001)
        fail("reset", $sformatf("drain outputs %b in core reset, expected issue request alone", drain_outputs));
    end else begin
      core_reset_edges = 0;
      core_release_edges++;
      if (edges_judged && core_release_edges <= STAY_CLOSED_EDGES && core_handshakes !== '0)
        fail("reset", $sformatf("core handshake outputs %b open %0d edges after the core reset", core_handshakes,
                                core_release_edges));
      if (edges_judged && $isunknown({core_handshakes, drain_outputs}))
        fail("x", $sformatf("unknown core control outputs %b %b", core_handshakes, drain_outputs));
    end
  end

  always @(posedge clk_mgmt) begin
    if (!rst_mgmt_n) begin
      mgmt_reset_edges++;
      mgmt_release_edges = 0;
      if (edges_judged && mgmt_reset_edges >= CLOSE_EDGES && mgmt_handshakes !== '0)
        fail("reset", $sformatf("mgmt handshake outputs %b open %0d edges into the mgmt reset", mgmt_handshakes,
                                mgmt_reset_edges));
    end else begin
      mgmt_reset_edges = 0;
      mgmt_release_edges++;
      if (edges_judged && mgmt_release_edges <= STAY_CLOSED_EDGES && mgmt_handshakes !== '0)
        fail("reset", $sformatf("mgmt handshake outputs %b open %0d edges after the mgmt reset", mgmt_handshakes,
                                mgmt_release_edges));
      if (edges_judged && $isunknown(mgmt_handshakes))
        fail("x", $sformatf("unknown mgmt control outputs %b", mgmt_handshakes));
    end
  end

endmodule
