module tongs_snapshot_units (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rd_req_valid,
  output logic         rd_req_ready,
  input  logic [1:0]   rd_req_unit,
  input  logic [17:0]  rd_req_addr,
  input  logic [2:0]   rd_req_tag,
  output logic         rd_rsp_valid,
  input  logic         rd_rsp_ready,
  output logic [2:0]   rd_rsp_tag,
  output logic [511:0] rd_rsp_data,
  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [1:0]   wr_unit,
  input  logic [17:0]  wr_addr,
  input  logic [511:0] wr_data,
  input  logic [63:0]  wr_strb
);
  import tongs_model::*;
  import tongs_bench_pkg::*;

  typedef struct {
    logic [2:0] tag;
    longint unsigned key;
    longint due;
  } read_t;

  read_t pending[$];
  bit stale_armed = '0;
  bit stale_offered = '0;
  int stale_cycles = '0;
  longint cycle = '0;
  bit was_in_reset = '0;

  function automatic int pick_response();
    int candidates[$];
    foreach (pending[i]) begin
      bit older_same_tag = 0;
      for (int j = 0; j < i; j++)
        if (pending[j].tag == pending[i].tag)
          older_same_tag = 1;
      if (pending[i].due <= cycle && !older_same_tag)
        candidates.push_back(i);
    end
    if (candidates.size() == 0)
      return -1;
    return candidates[random_below(candidates.size())];
  endfunction

  // Outstanding responses die with the core reset, as the units of the cluster are reset with it.
  always @(negedge rst_n) begin
    pending.delete();
    rd_rsp_valid <= 1'b0;
    stale_armed = stale_response_after_reset;
    was_in_reset = 1;
  end

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      rd_rsp_valid <= 1'b0;
      rd_req_ready <= chance(snp_ready_percent);
      wr_ready <= chance(snp_ready_percent);
    end else begin

      // WRITES
      if (wr_valid && wr_ready)
        unit_write(unit_key(wr_unit, longint'(wr_addr) << 6), wr_data, wr_strb);

      // READ REQUESTS
      if (rd_req_valid && rd_req_ready) begin
        read_t read;
        read.tag = rd_req_tag;
        read.key = unit_key(rd_req_unit, longint'(rd_req_addr) << 6);
        read.due = cycle + snp_latency[rd_req_unit > 2 ? 2 : rd_req_unit] - 1 + random_below(snp_latency_spread + 1);
        pending.push_back(read);
        stale_armed = 0;
      end

      // RESPONSES
      if (rd_rsp_valid && rd_rsp_ready) begin
        if (stale_offered)
          stale_offered = 0;
        else
          void'(pending.pop_front());
      end
      if (stale_offered)
        stale_cycles--;
      if (stale_offered && !(rd_rsp_valid && rd_rsp_ready) && (stale_cycles <= 0 || pending.size() > 0)) begin
        stale_offered = 0;
        rd_rsp_valid <= 1'b0;
      end
      if (!stale_offered && (!rd_rsp_valid || rd_rsp_ready)) begin
        automatic int pick = chance(snp_response_gap_percent) ? -1 : pick_response();
        if (stale_armed && was_in_reset) begin
          stale_armed = 0;
          stale_offered = 1;
          stale_cycles = 40;
          rd_rsp_valid <= 1'b1;
          rd_rsp_tag <= 3'd0;
          rd_rsp_data <= {16{32'hDEAD5EED}};
          stale_responses_offered++;
          note("snapshot units offer a stale read response");
        end else if (pick >= 0) begin
          automatic read_t read = pending[pick];
          pending.delete(pick);
          pending.push_front(read);
          rd_rsp_valid <= 1'b1;
          rd_rsp_tag <= read.tag;
          rd_rsp_data <= unit_read(read.key);
        end else begin
          rd_rsp_valid <= 1'b0;
        end
      end
      was_in_reset = 0;
      rd_req_ready <= chance(snp_ready_percent);
      wr_ready <= chance(snp_ready_percent);
    end
  end

endmodule
