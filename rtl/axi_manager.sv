// AXI4 manager shared by the stream engines, one burst at a time per channel.
module axi_manager #(
  parameter int NUM_ENGINES = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          port_open,
  // ENGINE WRITE ADDRESS
  input  logic [NUM_ENGINES-1:0]        aw_req,
  input  logic [NUM_ENGINES-1:0][39:0]  aw_req_addr,
  input  logic [NUM_ENGINES-1:0][1:0]   aw_req_len,
  output logic [NUM_ENGINES-1:0]        aw_ack,
  // ENGINE WRITE DATA
  output logic [NUM_ENGINES-1:0]        w_go,
  input  logic [NUM_ENGINES-1:0]        w_issued,
  input  logic [NUM_ENGINES-1:0]        w_beat_valid,
  input  logic [NUM_ENGINES-1:0][511:0] w_beat_data,
  input  logic [NUM_ENGINES-1:0][63:0]  w_beat_strb,
  input  logic [NUM_ENGINES-1:0]        w_beat_last,
  output logic [NUM_ENGINES-1:0]        w_accept,
  // ENGINE READ ADDRESS
  input  logic [NUM_ENGINES-1:0]        ar_req,
  input  logic [NUM_ENGINES-1:0][39:0]  ar_req_addr,
  input  logic [NUM_ENGINES-1:0][1:0]   ar_req_len,
  output logic [NUM_ENGINES-1:0]        ar_ack,
  // ENGINE READ DATA
  output logic [NUM_ENGINES-1:0]        r_beat_valid,
  output logic [511:0]                  r_beat_data,
  // STATUS
  output logic                          write_busy,
  output logic                          write_error,
  output logic                          read_error,
  // AXI PORT
  output logic                          axi_awvalid,
  input  logic                          axi_awready,
  output logic [3:0]                    axi_awid,
  output logic [39:0]                   axi_awaddr,
  output logic [7:0]                    axi_awlen,
  output logic [2:0]                    axi_awsize,
  output logic [1:0]                    axi_awburst,
  output logic [3:0]                    axi_awcache,
  output logic [2:0]                    axi_awprot,
  output logic                          axi_wvalid,
  input  logic                          axi_wready,
  output logic [511:0]                  axi_wdata,
  output logic [63:0]                   axi_wstrb,
  output logic                          axi_wlast,
  input  logic                          axi_bvalid,
  output logic                          axi_bready,
  input  logic [3:0]                    axi_bid,
  input  logic [1:0]                    axi_bresp,
  output logic                          axi_arvalid,
  input  logic                          axi_arready,
  output logic [3:0]                    axi_arid,
  output logic [39:0]                   axi_araddr,
  output logic [7:0]                    axi_arlen,
  output logic [2:0]                    axi_arsize,
  output logic [1:0]                    axi_arburst,
  output logic [3:0]                    axi_arcache,
  output logic [2:0]                    axi_arprot,
  input  logic                          axi_rvalid,
  output logic                          axi_rready,
  input  logic [3:0]                    axi_rid,
  input  logic [511:0]                  axi_rdata,
  input  logic [1:0]                    axi_rresp,
  input  logic                          axi_rlast
);

  import tongs_pkg::*;

  localparam int ENGINE_BITS = $clog2(NUM_ENGINES);
  localparam int ORDER_DEPTH = 4;
  localparam int READ_DEPTH = 32;

  typedef logic [ENGINE_BITS-1:0] engine_t;

  // CONSTANT FIELDS
  assign axi_awid = AXI_WRITE_ID;
  assign axi_awsize = AXI_SIZE_64B;
  assign axi_awburst = AXI_BURST_INCR;
  assign axi_awcache = AXI_CACHE_MODIFIABLE;
  assign axi_awprot = AXI_PROT_DATA;
  assign axi_arid = AXI_READ_ID;
  assign axi_arsize = AXI_SIZE_64B;
  assign axi_arburst = AXI_BURST_INCR;
  assign axi_arcache = AXI_CACHE_MODIFIABLE;
  assign axi_arprot = AXI_PROT_DATA;

  // WRITE ADDRESS ARBITER
  logic [$clog2(ORDER_DEPTH):0] order_count;
  logic [$clog2(ORDER_DEPTH):0] order_issued;
  logic [$clog2(ORDER_DEPTH)-1:0] order_head;
  logic [$clog2(ORDER_DEPTH)-1:0] order_tail;
  engine_t                      order_engine [ORDER_DEPTH];
  logic [6:0]                   b_outstanding;
  engine_t                      aw_turn;
  engine_t                      aw_pick;
  logic                         aw_pick_valid;
  logic                         aw_in_ready;
  logic                         aw_grant;
  logic                         aw_out_valid;
  logic [41:0]                  aw_out_data;
  logic                         order_pop;

  always_comb begin
    aw_pick = aw_turn;
    aw_pick_valid = 1'b0;
    for (int k = NUM_ENGINES - 1; k >= 0; k--) begin
      if (aw_req[engine_t'(aw_turn + engine_t'(k))]) begin
        aw_pick = engine_t'(aw_turn + engine_t'(k));
        aw_pick_valid = 1'b1;
      end
    end
  end

  assign aw_grant = aw_pick_valid & aw_in_ready & (order_count != ($clog2(ORDER_DEPTH)+1)'(ORDER_DEPTH)) & ~b_outstanding[6];

  always_comb begin
    aw_ack = '0;
    aw_ack[aw_pick] = aw_grant;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      aw_turn <= '0;
    else if (aw_grant)
      aw_turn <= engine_t'(aw_pick + 1'b1);
  end

  skid_buffer #(.WIDTH(42)) u_aw_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (aw_grant),
    .in_ready  (aw_in_ready),
    .in_data   ({aw_req_addr[aw_pick], aw_req_len[aw_pick]}),
    .out_valid (aw_out_valid),
    .out_ready (axi_awready & port_open),
    .out_data  (aw_out_data)
  );

  assign axi_awvalid = aw_out_valid & port_open;
  assign axi_awaddr = aw_out_data[41:2];
  assign axi_awlen = {6'd0, aw_out_data[1:0]};

  // WRITE DATA ORDER
  // Entries follow AW order; order_issued counts the leading entries whose beats have all been issued.
  engine_t order_owner;
  engine_t order_next;
  logic    w_in_ready;
  logic    w_in_valid;
  logic    w_out_valid;
  logic [576:0] w_out_data;

  assign order_owner = order_engine[order_head];
  assign order_next = order_engine[order_head + order_issued[$clog2(ORDER_DEPTH)-1:0]];

  always_comb begin
    w_go = '0;
    w_accept = '0;
    if (order_issued != order_count)
      w_go[order_next] = 1'b1;
    if (order_count != 0)
      w_accept[order_owner] = w_beat_valid[order_owner] & w_in_ready;
  end

  assign w_in_valid = |w_accept;
  assign order_pop = w_in_valid & w_beat_last[order_owner];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_count <= '0;
      order_issued <= '0;
      order_head <= '0;
      order_tail <= '0;
    end else begin
      if (aw_grant) begin
        order_engine[order_tail] <= aw_pick;
        order_tail <= order_tail + 1'b1;
      end
      if (order_pop)
        order_head <= order_head + 1'b1;
      order_count <= order_count + ($clog2(ORDER_DEPTH)+1)'(aw_grant) - ($clog2(ORDER_DEPTH)+1)'(order_pop);
      order_issued <= order_issued + ($clog2(ORDER_DEPTH)+1)'(order_issued != order_count && w_issued[order_next])
                      - order_pop;
    end
  end

  skid_buffer #(.WIDTH(577)) u_w_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (w_in_valid),
    .in_ready  (w_in_ready),
    .in_data   ({w_beat_data[order_owner], w_beat_strb[order_owner], w_beat_last[order_owner]}),
    .out_valid (w_out_valid),
    .out_ready (axi_wready & port_open),
    .out_data  (w_out_data)
  );

  assign axi_wvalid = w_out_valid & port_open;
  assign axi_wdata = w_out_data[576:65];
  assign axi_wstrb = w_out_data[64:1];

  // The data stage has no reset, so last is qualified to stay known while W is idle.
  assign axi_wlast = w_out_data[0] & w_out_valid;

  // WRITE RESPONSE
  logic       b_valid;
  logic [1:0] b_resp;

  assign axi_bready = port_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_resp <= 2'd0;
      b_outstanding <= '0;
    end else begin
      b_valid <= axi_bvalid & port_open;
      b_resp <= axi_bresp;
      b_outstanding <= b_outstanding + 7'(aw_grant) - 7'(b_valid);
    end
  end

  assign write_busy = (b_outstanding != 0);

  // READ ADDRESS ARBITER
  engine_t                      ar_turn;
  engine_t                      ar_pick;
  logic                         ar_pick_valid;
  logic                         ar_in_ready;
  logic                         ar_grant;
  logic                         ar_out_valid;
  logic [41:0]                  ar_out_data;
  logic [$clog2(READ_DEPTH):0]  read_count;
  logic [$clog2(READ_DEPTH)-1:0] read_head;
  logic [$clog2(READ_DEPTH)-1:0] read_tail;
  engine_t                      read_engine [READ_DEPTH];

  always_comb begin
    ar_pick = ar_turn;
    ar_pick_valid = 1'b0;
    for (int k = NUM_ENGINES - 1; k >= 0; k--) begin
      if (ar_req[engine_t'(ar_turn + engine_t'(k))]) begin
        ar_pick = engine_t'(ar_turn + engine_t'(k));
        ar_pick_valid = 1'b1;
      end
    end
  end

  assign ar_grant = ar_pick_valid & ar_in_ready & (read_count != ($clog2(READ_DEPTH)+1)'(READ_DEPTH));

  always_comb begin
    ar_ack = '0;
    ar_ack[ar_pick] = ar_grant;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      ar_turn <= '0;
    else if (ar_grant)
      ar_turn <= engine_t'(ar_pick + 1'b1);
  end

  skid_buffer #(.WIDTH(42)) u_ar_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (ar_grant),
    .in_ready  (ar_in_ready),
    .in_data   ({ar_req_addr[ar_pick], ar_req_len[ar_pick]}),
    .out_valid (ar_out_valid),
    .out_ready (axi_arready & port_open),
    .out_data  (ar_out_data)
  );

  assign axi_arvalid = ar_out_valid & port_open;
  assign axi_araddr = ar_out_data[41:2];
  assign axi_arlen = {6'd0, ar_out_data[1:0]};

  // READ DATA
  // Reads are issued only with staging space for the whole burst, so rready never waits.
  logic       r_valid;
  logic       r_last;
  logic [1:0] r_resp;
  logic       r_pop;
  logic       clk_r_data;

  assign axi_rready = port_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
      r_last <= 1'b0;
      r_resp <= 2'd0;
    end else begin
      r_valid <= axi_rvalid & port_open;
      r_last <= axi_rlast;
      r_resp <= axi_rresp;
    end
  end

  clock_gate u_cg_r_data (
    .clk         (clk),
    .enable      (axi_rvalid & port_open),
    .test_enable (scan_en),
    .gated_clk   (clk_r_data)
  );

  always_ff @(posedge clk_r_data)
    r_beat_data <= axi_rdata;

  assign r_pop = r_valid & r_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_count <= '0;
      read_head <= '0;
      read_tail <= '0;
    end else begin
      if (ar_grant) begin
        read_engine[read_tail] <= ar_pick;
        read_tail <= read_tail + 1'b1;
      end
      if (r_pop)
        read_head <= read_head + 1'b1;
      read_count <= read_count + ($clog2(READ_DEPTH)+1)'(ar_grant) - ($clog2(READ_DEPTH)+1)'(r_pop);
    end
  end

  always_comb begin
    r_beat_valid = '0;
    r_beat_valid[read_engine[read_head]] = r_valid;
  end

  // ERRORS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_error <= 1'b0;
      read_error <= 1'b0;
    end else begin
      write_error <= b_valid & (b_resp != 2'd0);
      read_error <= r_valid & (r_resp != 2'd0);
    end
  end

endmodule
