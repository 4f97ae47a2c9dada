// Management link receiver and transmitter with credit flow control.
module mgmt_link (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_open,
  input  logic        flush,              // link-side FIFO halves held in reset
  input  logic        scan_en,

  // LINK PINS
  input  logic        mgmt_rx_valid,
  input  logic [63:0] mgmt_rx_data,
  input  logic        mgmt_rx_last,
  output logic        mgmt_rx_credit,
  output logic        mgmt_tx_valid,
  output logic [63:0] mgmt_tx_data,
  output logic        mgmt_tx_last,
  input  logic        mgmt_tx_credit,

  // COMMAND FIFO WRITER
  output logic        cmd_push,
  output logic [63:0] cmd_data,
  output logic        cmd_last,
  input  logic [3:0]  cmd_pointer,
  input  logic [3:0]  cmd_read_pointer,

  // RESPONSE FIFO READER
  input  logic        rsp_valid,
  input  logic [63:0] rsp_data,
  input  logic        rsp_last,
  input  logic        rsp_last_next,
  output logic        rsp_pop,
  output logic [3:0]  returned_gray,      // flits whose tx credit came back, on the read pointer's scale

  output logic        tx_busy             // a response packet is on its way out
);

  import tongs_pkg::*;

  logic        rx_valid_q;
  logic        rx_last_q;
  logic [63:0] rx_data_q;
  logic        rx_clk;
  logic        tx_credit_q;
  logic        dropping;
  logic [1:0]  flit_count;
  logic        skip;
  logic        packet_end;
  logic [3:0]  occupancy;
  logic [4:0]  committed;
  logic        credit_issue;
  logic [3:0]  partner_credits;           // credits held by the partner or in flight
  logic [3:0]  tx_credits;
  logic [1:0]  tx_length;
  logic        sending;
  logic        tx_start;
  logic        tx_clk;
  logic        completion_start;
  logic        completion_out;            // the last packet started is a completion status
  logic        completion_wait;
  logic [3:0]  returned;
  logic [3:0]  returned_next;

  // PIN CAPTURE
  clock_gate u_rx_gate (
    .clk         (clk),
    .enable      (mgmt_rx_valid),
    .test_enable (scan_en),
    .gated_clk   (rx_clk)
  );

  always_ff @(posedge rx_clk) begin
    rx_data_q <= mgmt_rx_data;
    rx_last_q <= mgmt_rx_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_valid_q <= 1'b0;
      tx_credit_q <= 1'b0;
    end
    else begin
      rx_valid_q <= mgmt_rx_valid;
      tx_credit_q <= mgmt_tx_credit;
    end
  end

  // RECEIVE FRAMING
  // A packet that runs past four flits is cut there and its fourth flit marked last, so the decoder
  // answers it with BAD_LENGTH while the rest is dropped and credited back.
  assign skip = flush | dropping;
  assign packet_end = rx_last_q | (flit_count == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropping <= 1'b0;
      flit_count <= 2'd0;
    end
    else if (rx_valid_q) begin
      if (skip || packet_end) begin
        dropping <= ~rx_last_q;
        flit_count <= 2'd0;
      end
      else begin
        flit_count <= flit_count + 2'd1;
      end
    end
    else if (flush && flit_count != 2'd0) begin
      dropping <= 1'b1;
      flit_count <= 2'd0;
    end
  end

  assign cmd_push = rx_valid_q & ~skip;
  assign cmd_data = rx_data_q;
  assign cmd_last = packet_end;

  // RECEIVE CREDITS
  // Every flit that is neither with the partner, in the capture register nor in the FIFO is owed,
  // so flushed and dropped flits are credited back without being counted one by one. The partner
  // leaves a link reset with no credits, so all eight are owed and granted once the port opens,
  // and no flit can reach the pins while the port is still closed.
  assign occupancy = cmd_pointer - cmd_read_pointer;
  assign committed = {1'b0, partner_credits} + {1'b0, occupancy};
  assign credit_issue = port_open & ~flush & (committed < 5'd8);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partner_credits <= 4'd0;
      mgmt_rx_credit <= 1'b0;
    end
    else begin
      partner_credits <= partner_credits + {3'd0, credit_issue} - {3'd0, rx_valid_q};
      mgmt_rx_credit <= credit_issue;
    end
  end

  // TRANSMIT
  // A packet starts only with credits for all its flits, then leaves on consecutive cycles.
  // Each flit is popped as it is launched, so the core sees the read pointer as the transmitted count.
  always_comb begin
    if (rsp_last) begin
      tx_length = 2'd1;
    end
    else if (rsp_last_next) begin
      tx_length = 2'd2;
    end
    else begin
      tx_length = 2'd3;
    end
  end

  // After a completion status nothing starts until every credit is back, so a copy sent again
  // after a management reset comes right behind the first.
  assign completion_wait = completion_out & (tx_credits != 4'd8);
  assign completion_start = (rsp_data[51:48] == ST_SWAP_DONE) | (rsp_data[51:48] == ST_CRC_ERROR) | (rsp_data[51:48] == ST_AXI_ERROR);
  assign tx_start = port_open & ~flush & ~sending & ~completion_wait & rsp_valid & (tx_credits >= {2'd0, tx_length});
  assign rsp_pop = tx_start | (sending & port_open);
  assign tx_busy = tx_start | sending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending <= 1'b0;
      completion_out <= 1'b0;
      tx_credits <= 4'd8;
      mgmt_tx_valid <= 1'b0;
      mgmt_tx_last <= 1'b0;
    end
    else begin
      if (rsp_pop) begin
        sending <= ~rsp_last;
      end
      if (tx_start) begin
        completion_out <= completion_start;
      end
      tx_credits <= tx_credits + {3'd0, tx_credit_q} - {3'd0, rsp_pop};
      mgmt_tx_valid <= rsp_pop;
      mgmt_tx_last <= rsp_pop & rsp_last;
    end
  end

  clock_gate u_tx_gate (
    .clk         (clk),
    .enable      (rsp_pop),
    .test_enable (scan_en),
    .gated_clk   (tx_clk)
  );

  always_ff @(posedge tx_clk) begin
    mgmt_tx_data <= rsp_data;
  end

  // RETURNED COUNT
  // Read pointer plus credits held, less 8, in Gray code for the decoder. A pop leaves it as it is,
  // so it moves one step at a time except at a flush, where the read pointer goes to 0. It stops
  // when the port closes, in the same edge that raises the flush cause, so the core never sees a
  // credit arrive after the flush it starts.
  always_comb begin
    returned_next = returned;
    if (flush) begin
      returned_next = tx_credits + {3'd0, tx_credit_q} - 4'd8;
    end
    else if (port_open && tx_credit_q) begin
      returned_next = returned + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    returned <= returned_next;
    returned_gray <= returned_next ^ (returned_next >> 1);
  end

endmodule
