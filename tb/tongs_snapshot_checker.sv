module tongs_snapshot_checker (
  input logic         clk,
  input logic         rst_n,
  input logic         rd_req_valid,
  input logic         rd_req_ready,
  input logic [1:0]   rd_req_unit,
  input logic [17:0]  rd_req_addr,
  input logic [2:0]   rd_req_tag,
  input logic         rd_rsp_valid,
  input logic         rd_rsp_ready,
  input logic [2:0]   rd_rsp_tag,
  input logic [511:0] rd_rsp_data,
  input logic         wr_valid,
  input logic         wr_ready,
  input logic [1:0]   wr_unit,
  input logic [17:0]  wr_addr,
  input logic [511:0] wr_data,
  input logic [63:0]  wr_strb
);
  import tongs_model::*;
  import tongs_bench_pkg::*;

  longint unsigned requested[8][$];        // keys in flight per tag
  logic [22:0] read_held = '0;
  logic [595:0] write_held = '0;
  bit read_waiting = '0;
  bit write_waiting = '0;
  int stale_taken = '0;
  longint cycle = '0;

  function automatic string where(longint unsigned key);
    return $sformatf("unit %0d word 0x%0h", key >> 18, key & 18'h3FFFF);
  endfunction

  function automatic void check_write(longint unsigned key, logic [511:0] data, logic [63:0] strobe, int unit);
    if (unit == UNIT_SEMAPHORE) begin
      if ((key & 18'h3FFFF) != 0 || strobe != '1)
        fail("snp_wr", $sformatf("semaphore write at word %0d with strobe %h", key & 18'h3FFFF, strobe));
      if (!swap_expected || !swap_restore)
        fail("snp_wr", "semaphore write while no restore runs");
      semaphore_writes++;
      if (expected_semaphores_known && data !== expected_semaphores)
        fail("snp_wr", $sformatf("semaphores written back %h, expected %h", data, expected_semaphores));
      return;
    end
    if (unit > UNIT_SEMAPHORE) begin
      fail("snp_wr", $sformatf("write to unit code %0d", unit));
      return;
    end
    if (!swap_expected || !swap_restore) begin
      fail("snp_wr", $sformatf("write to %s while no restore runs", where(key)));
      return;
    end
    begin
      logic [63:0] allowed = restore_masks.exists(key) ? restore_masks[key] : '0;
      logic [63:0] done = restore_written.exists(key) ? restore_written[key] : '0;
      if ((strobe & ~allowed) != 0)
        fail("snp_wr", $sformatf("strobe %h at %s covers bytes outside the incoming ranges (%h)", strobe, where(key),
                                 allowed));
      if ((strobe & done) != 0)
        fail("snp_wr", $sformatf("bytes at %s written twice (%h)", where(key), strobe & done));
      restore_written[key] = done | strobe;
    end
    for (int e = 0; e < NUM_ENGINES; e++)
      if (save_running(e) && !restore_write_allowed(key, 1, save_lowest_unread(e), save_last_key[e]))
        fail("ordering", $sformatf("restore writes %s while save engine %0d has not read %s (segment ends at %s)",
                                   where(key), e, where(save_lowest_unread(e)), where(save_last_key[e])));
    stream_cycle(cycle, 1);
  endfunction

  function automatic void check_request(longint unsigned key, int unit, int tag);
    if (unit > UNIT_SEMAPHORE || tag > 4) begin
      fail("snp_rd", $sformatf("read of unit code %0d with tag %0d", unit, tag));
      return;
    end
    if ((tag == 4) != (unit == UNIT_SEMAPHORE))
      fail("snp_rd", $sformatf("tag %0d reads unit %0d", tag, unit));
    if (unit == UNIT_SEMAPHORE) begin
      if ((key & 18'h3FFFF) != 0)
        fail("snp_rd", "semaphore read off word 0");
      if (!swap_expected || !swap_save)
        fail("snp_rd", "semaphore read while no save runs");
      return;
    end
    if (!swap_expected || !save_engine_used[tag] || !save_key_member[tag].exists(key))
      fail("snp_rd", $sformatf("engine %0d reads %s, which is not in its save segment", tag, where(key)));
    for (int i = 0; i < requested[tag].size(); i++)
      if ((requested[tag][i] >> 18) != unit)
        fail("snp_rd", $sformatf("engine %0d switches to unit %0d with reads of unit %0d in flight", tag, unit,
                                 requested[tag][i] >> 18));
    stream_cycle(cycle, 0);
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      foreach (requested[t])
        requested[t].delete();
      read_waiting = 0;
      write_waiting = 0;
    end else if (!core_checks_on) begin
      read_waiting = 0;
      write_waiting = 0;
      cycle++;
    end else begin
      cycle++;

      // HANDSHAKE RULES
      if (read_waiting && (!rd_req_valid || {rd_req_unit, rd_req_addr, rd_req_tag} != read_held))
        fail("snp_rd", "request valid dropped or payload changed before ready");
      if (write_waiting && (!wr_valid || {wr_unit, wr_addr, wr_data, wr_strb} != write_held))
        fail("snp_wr", "write valid dropped or payload changed before ready");
      read_waiting = rd_req_valid && !rd_req_ready;
      write_waiting = wr_valid && !wr_ready;
      read_held = {rd_req_unit, rd_req_addr, rd_req_tag};
      write_held = {wr_unit, wr_addr, wr_data, wr_strb};
      if (wr_valid && wr_unit == UNIT_SEMAPHORE)
        semaphore_offered = 1;

      // Writes go first: a write in the same cycle as a response was issued before the response was seen.
      if (wr_valid && wr_ready)
begin
        check_write(unit_key(wr_unit, longint'(wr_addr) << 6), wr_data, wr_strb, wr_unit);
        snapshot_transfers_checked++;
      end

      if (rd_rsp_valid && rd_rsp_ready) begin
        if (requested[rd_rsp_tag].size() == 0) begin
          if (stale_taken < stale_responses_offered) begin
            stale_taken++;
            note("the stale read response was accepted; it must not reach any image");
          end else begin
            fail("snp_rsp", $sformatf("response with tag %0d accepted with no read in flight", rd_rsp_tag));
          end
        end else begin
          automatic longint unsigned key = requested[rd_rsp_tag].pop_front();
          if (rd_rsp_tag < 4)
            save_word_received(rd_rsp_tag, key);
          else begin
            semaphores_read = rd_rsp_data;
            semaphore_reads++;
          end
        end
      end

      if (rd_req_valid && rd_req_ready) begin
        automatic longint unsigned key = unit_key(rd_req_unit, longint'(rd_req_addr) << 6);
        check_request(key, rd_req_unit, rd_req_tag);
        snapshot_transfers_checked++;
        requested[rd_req_tag].push_back(key);
      end
    end
  end

endmodule
