module tongs_link_partner (
  input  logic        clk,
  input  logic        rst_n,
  output logic        rx_valid,
  output logic [63:0] rx_data,
  output logic        rx_last,
  input  logic        rx_credit,
  input  logic        tx_valid,
  input  logic [63:0] tx_data,
  input  logic        tx_last,
  output logic        tx_credit
);
  import tongs_model::*;
  import tongs_bench_pkg::*;

  logic [63:0] partial[$];
  int dut_credits = '0;
  int owed = '0;
  int owed_wait = '0;
  int gap_left = '0;
  bit gap_loaded = '0;
  bit in_reset_before = '0;
  bit operated = '0;
  bit checks_before = '0;
  int epoch = '0;
  int edges_after_release = '0;
  longint cycle = '0;

  function automatic void receive_flit(bit judged);
    if (partial.size() == 0 && tx_data[63:60] != OP_STATUS && judged)
      fail("mgmt_tx", $sformatf("packet starts with %h, not a status header", tx_data));
    partial.push_back(tx_data);
    if (partial.size() > 3 && judged)
      fail("mgmt_tx", "status packet longer than three flits");
    if (tx_last) begin
      packet_t packet;
      packet.length = partial.size() > 3 ? 3 : partial.size();
      for (int i = 0; i < 3; i++)
        packet.word[i] = i < partial.size() ? partial[i] : '0;
      packet.mgmt_cycle = cycle;
      packet.link_epoch = epoch;
      received_packets.push_back(packet);
      partial.delete();
    end
  endfunction

  // The partner shares the link reset: it stops sending at once and drops what it had queued.
  always @(negedge rst_n) begin
    rx_valid <= 1'b0;
    tx_credit <= 1'b0;
    send_queue.delete();
    owed = 0;
    owed_wait = 0;
    rx_credit_edges.delete();
    edges_after_release = 0;
  end

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      rx_valid <= 1'b0;
      tx_credit <= 1'b0;
      partner_credits = 0;
      owed = 0;
      owed_wait = 0;
      gap_loaded = 0;

      // A partner in reset consumes nothing, so flits that the block still sends are lost and earn no credit.
      if (tx_valid === 1'b1 && operated)
        flits_lost_in_reset++;
      in_reset_before = 1;
    end else begin
      automatic bit judged = mgmt_checks_on && checks_before;
      operated = 1;
      edges_after_release++;
      if (rx_credit === 1'b1 && rx_credit_edges.size() < LINK_CREDITS)
        rx_credit_edges.push_back(edges_after_release);
      if (in_reset_before) begin
        if (partial.size() > 0) begin
          packets_cut++;
          note($sformatf("a status packet was cut after %0d flits by the link reset", partial.size()));
          partial.delete();
        end
        dut_credits = LINK_CREDITS;
        epoch++;
        in_reset_before = 0;
      end

      // RECEIVE
      if (judged && partial.size() > 0 && tx_valid !== 1'b1)
        fail("mgmt_tx", "status packet flits not on consecutive cycles");
      if (tx_valid === 1'b1) begin
        if (judged && dut_credits <= 0)
          fail("mgmt_tx", "flit sent without a credit");
        dut_credits--;
        receive_flit(judged);
        owed++;
      end

      // CREDITS TO THE BLOCK
      if (tx_credit === 1'b1)
        dut_credits++;
      tx_credit <= 1'b0;
      if (owed > 0 && !tx_credit_hold) begin
        if (owed_wait >= tx_credit_delay) begin
          tx_credit <= 1'b1;
          owed--;
          owed_wait = 0;
        end else begin
          owed_wait++;
        end
      end

      block_tx_credits = dut_credits;

      // CREDITS FROM THE BLOCK
      if (rx_credit === 1'b1) begin
        partner_credits++;
        if (judged && partner_credits > LINK_CREDITS)
          fail("mgmt_rx", $sformatf("credit returned beyond the %0d in flight", LINK_CREDITS));
      end

      // SEND
      rx_valid <= 1'b0;
      rx_last <= 1'b0;
      if (send_queue.size() > 0) begin
        if (!gap_loaded) begin
          gap_left = send_queue[0].gap + (chance(rx_gap_percent) ? 1 + random_below(3) : 0);
          gap_loaded = 1;
        end
        if (gap_left > 0) begin
          gap_left--;
        end else if (partner_credits > 0 && partner_credits >= send_after_credits) begin
          automatic flit_t flit = send_queue.pop_front();
          send_after_credits = 0;
          rx_valid <= 1'b1;
          rx_data <= flit.data;
          rx_last <= flit.last;
          partner_credits--;
          flits_sent++;
          gap_loaded = 0;
        end
      end
    end
    checks_before = mgmt_checks_on && rst_n;
  end

  initial begin
    rx_valid = 1'b0;
    rx_data = '0;
    rx_last = 1'b0;
    tx_credit = 1'b0;
    dut_credits = LINK_CREDITS;
  end

endmodule
