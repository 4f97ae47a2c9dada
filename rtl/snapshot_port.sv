// Snapshot read and write port shared by the stream engines and the snapshot unit.
module snapshot_port #(
  parameter int NUM_ENGINES = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          port_open,
  // ENGINE READS
  input  logic [NUM_ENGINES-1:0]        rd_valid,
  input  logic [NUM_ENGINES-1:0][1:0]   rd_unit,
  input  logic [NUM_ENGINES-1:0][17:0]  rd_addr,
  output logic [NUM_ENGINES-1:0]        rd_ack,
  output logic [NUM_ENGINES-1:0]        rsp_valid,
  output logic [511:0]                  rsp_data,
  input  logic [NUM_ENGINES-1:0]        rsp_space,
  // ENGINE WRITES
  input  logic [NUM_ENGINES-1:0]        wr_valid,
  input  logic [NUM_ENGINES-1:0][1:0]   wr_unit,
  input  logic [NUM_ENGINES-1:0][17:0]  wr_addr,
  input  logic [NUM_ENGINES-1:0][511:0] wr_data,
  input  logic [NUM_ENGINES-1:0][63:0]  wr_strb,
  output logic [NUM_ENGINES-1:0]        wr_ack,
  // SNAPSHOT UNIT CLIENT
  input  logic                          su_rd_valid,
  output logic                          su_rd_ready,
  input  logic [1:0]                    su_rd_unit,
  input  logic [17:0]                   su_rd_addr,
  output logic                          su_rsp_valid,
  output logic [511:0]                  su_rsp_data,
  input  logic                          su_wr_valid,
  output logic                          su_wr_ready,
  input  logic [1:0]                    su_wr_unit,
  input  logic [17:0]                   su_wr_addr,
  input  logic [511:0]                  su_wr_data,
  input  logic [63:0]                   su_wr_strb,
  // STATUS
  output logic                          write_busy,
  // SNAPSHOT PORT
  output logic                          snp_rd_req_valid,
  input  logic                          snp_rd_req_ready,
  output logic [1:0]                    snp_rd_req_unit,
  output logic [17:0]                   snp_rd_req_addr,
  output logic [2:0]                    snp_rd_req_tag,
  input  logic                          snp_rd_rsp_valid,
  output logic                          snp_rd_rsp_ready,
  input  logic [2:0]                    snp_rd_rsp_tag,
  input  logic [511:0]                  snp_rd_rsp_data,
  output logic                          snp_wr_valid,
  input  logic                          snp_wr_ready,
  output logic [1:0]                    snp_wr_unit,
  output logic [17:0]                   snp_wr_addr,
  output logic [511:0]                  snp_wr_data,
  output logic [63:0]                   snp_wr_strb
);

  import tongs_pkg::*;

  localparam int ENGINE_BITS = $clog2(NUM_ENGINES);
  localparam int CLIENTS = NUM_ENGINES + 1;

  typedef logic [ENGINE_BITS-1:0] engine_t;

  // READ REQUEST ARBITER
  // The snapshot unit goes first; the engines take turns after it.
  engine_t     rd_turn;
  engine_t     rd_pick;
  logic        rd_pick_valid;
  logic        rd_in_ready;
  logic        rd_grant;
  logic        su_rd_grant;
  logic [22:0] rd_in_data;
  logic        rd_out_valid;
  logic [22:0] rd_out_data;

  always_comb begin
    rd_pick = rd_turn;
    rd_pick_valid = 1'b0;
    for (int k = NUM_ENGINES - 1; k >= 0; k--) begin
      if (rd_valid[engine_t'(rd_turn + engine_t'(k))]) begin
        rd_pick = engine_t'(rd_turn + engine_t'(k));
        rd_pick_valid = 1'b1;
      end
    end
  end

  assign su_rd_grant = su_rd_valid & rd_in_ready;
  assign su_rd_ready = rd_in_ready;
  assign rd_grant = rd_pick_valid & rd_in_ready & ~su_rd_valid;

  always_comb begin
    rd_ack = '0;
    rd_ack[rd_pick] = rd_grant;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      rd_turn <= '0;
    else if (rd_grant)
      rd_turn <= engine_t'(rd_pick + 1'b1);
  end

  assign rd_in_data = su_rd_valid ? {su_rd_unit, su_rd_addr, TAG_SNAPSHOT}
                                  : {rd_unit[rd_pick], rd_addr[rd_pick], 3'(rd_pick)};

  skid_buffer #(.WIDTH(23)) u_rd_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (su_rd_grant | rd_grant),
    .in_ready  (rd_in_ready),
    .in_data   (rd_in_data),
    .out_valid (rd_out_valid),
    .out_ready (snp_rd_req_ready & port_open),
    .out_data  (rd_out_data)
  );

  assign snp_rd_req_valid = rd_out_valid & port_open;
  assign snp_rd_req_unit = rd_out_data[22:21];
  assign snp_rd_req_addr = rd_out_data[20:3];
  assign snp_rd_req_tag = rd_out_data[2:0];

  // OUTSTANDING READS PER TAG
  logic [CLIENTS-1:0][4:0] outstanding;
  logic [CLIENTS-1:0]      issue_tag;
  logic [CLIENTS-1:0]      retire_tag;

  always_comb begin
    issue_tag = '0;
    if (su_rd_grant)
      issue_tag[NUM_ENGINES] = 1'b1;
    else if (rd_grant)
      issue_tag[3'(rd_pick)] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      outstanding <= '0;
    else
      for (int t = 0; t < CLIENTS; t++)
        outstanding[t] <= outstanding[t] + 5'(issue_tag[t]) - 5'(retire_tag[t]);
  end

  // READ RESPONSES
  logic         rsp_in_ready;
  logic         rsp_head_valid;
  logic [514:0] rsp_head;
  logic [2:0]   head_tag;
  logic         head_known;
  logic         head_take;

  skid_buffer #(.WIDTH(515)) u_rsp_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (snp_rd_rsp_valid & port_open),
    .in_ready  (rsp_in_ready),
    .in_data   ({snp_rd_rsp_tag, snp_rd_rsp_data}),
    .out_valid (rsp_head_valid),
    .out_ready (head_take),
    .out_data  (rsp_head)
  );

  assign snp_rd_rsp_ready = rsp_in_ready & port_open;
  assign head_tag = rsp_head[514:512];
  assign rsp_data = rsp_head[511:0];
  assign su_rsp_data = rsp_head[511:0];

  // A response whose tag has no read outstanding is dropped
  always_comb begin
    head_known = (head_tag < 3'(CLIENTS)) && (outstanding[head_tag] != 0);
    rsp_valid = '0;
    su_rsp_valid = 1'b0;
    retire_tag = '0;
    head_take = rsp_head_valid;
    if (rsp_head_valid && head_known) begin
      if (head_tag == TAG_SNAPSHOT) begin
        su_rsp_valid = 1'b1;
        retire_tag[NUM_ENGINES] = 1'b1;
      end else begin
        rsp_valid[head_tag[ENGINE_BITS-1:0]] = rsp_space[head_tag[ENGINE_BITS-1:0]];
        retire_tag[head_tag] = rsp_space[head_tag[ENGINE_BITS-1:0]];
        head_take = rsp_space[head_tag[ENGINE_BITS-1:0]];
      end
    end
  end

  // WRITE ARBITER
  engine_t      wr_turn;
  engine_t      wr_pick;
  logic         wr_pick_valid;
  logic         wr_in_ready;
  logic         wr_grant;
  logic         su_wr_grant;
  logic [595:0] wr_in_data;
  logic         wr_out_valid;
  logic [595:0] wr_out_data;

  always_comb begin
    wr_pick = wr_turn;
    wr_pick_valid = 1'b0;
    for (int k = NUM_ENGINES - 1; k >= 0; k--) begin
      if (wr_valid[engine_t'(wr_turn + engine_t'(k))]) begin
        wr_pick = engine_t'(wr_turn + engine_t'(k));
        wr_pick_valid = 1'b1;
      end
    end
  end

  assign su_wr_grant = su_wr_valid & wr_in_ready;
  assign su_wr_ready = wr_in_ready;
  assign wr_grant = wr_pick_valid & wr_in_ready & ~su_wr_valid;

  always_comb begin
    wr_ack = '0;
    wr_ack[wr_pick] = wr_grant;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      wr_turn <= '0;
    else if (wr_grant)
      wr_turn <= engine_t'(wr_pick + 1'b1);
  end

  assign wr_in_data = su_wr_valid ? {su_wr_unit, su_wr_addr, su_wr_data, su_wr_strb}
                                  : {wr_unit[wr_pick], wr_addr[wr_pick], wr_data[wr_pick], wr_strb[wr_pick]};

  skid_buffer #(.WIDTH(596)) u_wr_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (su_wr_grant | wr_grant),
    .in_ready  (wr_in_ready),
    .in_data   (wr_in_data),
    .out_valid (wr_out_valid),
    .out_ready (snp_wr_ready & port_open),
    .out_data  (wr_out_data)
  );

  assign snp_wr_valid = wr_out_valid & port_open;
  assign snp_wr_unit = wr_out_data[595:594];
  assign snp_wr_addr = wr_out_data[593:576];
  assign snp_wr_data = wr_out_data[575:64];
  assign snp_wr_strb = wr_out_data[63:0];

  assign write_busy = wr_out_valid | ~wr_in_ready;

endmodule
