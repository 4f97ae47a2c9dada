module tongs_drain_units (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         issue_req,
  output logic         issue_ack,
  input  logic         mtx_req,
  output logic         mtx_ack,
  input  logic         vec_req,
  output logic         vec_ack,
  input  logic         dma_ld_req,
  output logic         dma_ld_ack,
  input  logic         dma_st_req,
  output logic         dma_st_ack,
  input  logic         freeze,
  output logic [255:0] lc_mtx,
  output logic [255:0] lc_vec,
  output logic [255:0] lc_dma,
  output logic         lc_req_valid,
  output logic [1:0]   lc_req_unit,
  output logic [2:0]   lc_req_index,
  input  logic         lc_rsp_valid,
  input  logic [31:0]  lc_rsp_data,
  input  logic         port_ready             // axi_rready and snp_rd_rsp_ready
);
  import tongs_model::*;
  import tongs_bench_pkg::*;

  typedef struct {
    longint cycle;
    int unit;
    int index;
    int slot;                              // slot whose counter is expected, -1 when unknown
    int saved_slot;                        // slot whose loop state the swap may write first, -1 for none
    int incoming_slot;                     // slot that may become current before the answer, -1 for none
    bit probe;
  } request_t;

  logic [4:0] req_now;
  logic [4:0] req_before = '0;
  logic [4:0] ack_now;
  bit freeze_before = '0;
  bit checks_before = '0;
  int ack_countdown[5] = '{default: '0};
  loop_state_t counters = '{default: '0};
  request_t in_flight[$];
  int fetch_order[$];
  int fetch_wait = '0;
  bit fetching = '0;
  bit probe_after_reset = '0;
  bit drain_after_reset = '0;
  bit port_seen_open = '0;
  int edges_after_reset = '0;
  int st_ack_cycles = '0;
  longint cycle = '0;

  assign req_now = {dma_st_req, dma_ld_req, vec_req, mtx_req, issue_req};
  assign ack_now = {dma_st_ack, dma_ld_ack, vec_ack, mtx_ack, issue_ack};

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      lc_mtx[32*i +: 32] = counters[i];
      lc_vec[32*i +: 32] = counters[8 + i];
      lc_dma[32*i +: 32] = counters[16 + i];
    end
  end

  function automatic void start_fetch();
    int order[$];
    for (int i = 0; i < 24; i++)
      order.push_back(i);
    for (int i = 23; i > 0; i--) begin
      int j = random_below(i + 1);
      int keep = order[i];
      order[i] = order[j];
      order[j] = keep;
    end
    if (probe_unit3)
      order.insert(random_below(24), 100);
    fetch_order = order;
    fetch_wait = counter_fetch_delay;
    fetching = 1;
    counters_fetched = 0;
  endfunction

  // Ack a unit's request some cycles after it changes, as a unit does at its instruction boundary.
  always @(posedge clk) begin
    for (int i = 0; i < 5; i++) begin
      if (req_now[i] != ack_now[i]) begin
        if (ack_countdown[i] <= 0)
          ack_countdown[i] = (req_now[i] || drain_ack_fall_delay == 0) ? 1 + random_below(drain_ack_delay)
                                                                         : drain_ack_fall_delay;
        ack_countdown[i]--;
        if (ack_countdown[i] == 0) begin
          case (i)
            0: issue_ack <= req_now[i];
            1: mtx_ack <= req_now[i];
            2: vec_ack <= req_now[i];
            3: dma_ld_ack <= req_now[i];
            default: dma_st_ack <= req_now[i];
          endcase
        end
      end else begin
        ack_countdown[i] = 0;
      end
    end
  end

  always @(negedge rst_n) begin
    in_flight.delete();
    fetching = 0;
    fetch_expected = 0;
    if (!counter_every_cycle)
      lc_req_valid <= 1'b0;
    probe_after_reset = probe_counter_after_reset;
    drain_after_reset = 1;
    port_seen_open = 0;
    edges_after_reset = 0;
  end

  always @(posedge clk) begin
    cycle++;

    // RUNNING UNITS
    if (rst_n && counters_run && !freeze && !fetching) begin
      for (int i = 0; i < 8; i++) begin
        if (!mtx_req && !issue_req && i < 3)
          counters[i] <= counters[i] + i + 1;
        if (!vec_req && !issue_req && i < 2 && cycle[0])
          counters[8 + i] <= counters[8 + i] + 3;
        if (!dma_ld_req && !issue_req && i == 0)
          counters[16] <= counters[16] + 64;
      end
    end

    // Requests while the core is in reset and in the first cycles after it get no answer.
    if (!rst_n || edges_after_reset < 2) begin
      lc_req_valid <= (probe_after_reset && chance(70)) || counter_every_cycle;
      lc_req_unit <= random_below(3);
      lc_req_index <= random_below(8);
      if (rst_n)
        edges_after_reset++;
    end else begin
      if (port_ready === 1'b1)
        port_seen_open = 1;

      // RESTORE PORT
      lc_req_valid <= 1'b0;
      if (probe_after_reset && port_seen_open) begin
        request_t request;
        probe_after_reset = 0;
        lc_req_valid <= 1'b1;
        lc_req_unit <= 2'd0;
        lc_req_index <= 3'd1;
        request.cycle = cycle;
        request.unit = 0;
        request.index = 1;
        request.slot = slot_loop_known[0] ? 0 : -1;
        request.saved_slot = -1;
        request.incoming_slot = -1;
        request.probe = 1;
        in_flight.push_back(request);
        note("loop-counter request in the first cycle after the core port reopened");
      end else if (probe_during_swap && swap_expected && freeze && !fetching) begin
        // A swap writes the loop state of its outgoing slot and may make its incoming slot current,
        // so either row may answer.
        if (chance(40)) begin
          request_t request;
          request.unit = random_below(4);
          request.index = random_below(8);
          request.cycle = cycle;
          request.slot = current_slot >= 0 && slot_loop_known[current_slot] ? current_slot : -1;
          request.saved_slot = swap_out_slot == current_slot ? swap_out_slot : -1;
          request.incoming_slot = swap_in_slot >= 0 && slot_loop_known[swap_in_slot] ? swap_in_slot : -1;
          request.probe = 1;
          lc_req_valid <= 1'b1;
          lc_req_unit <= request.unit;
          lc_req_index <= request.index;
          in_flight.push_back(request);
          probes_during_swap++;
        end
      end else if (counter_every_cycle && !fetching) begin
        request_t request;
        request.unit = random_below(3);
        request.index = random_below(8);
        request.cycle = cycle;
        request.slot = current_slot >= 0 && slot_loop_known[current_slot] ? current_slot : -1;
        request.saved_slot = -1;
        request.incoming_slot = -1;
        request.probe = 1;
        lc_req_valid <= 1'b1;
        lc_req_unit <= request.unit;
        lc_req_index <= request.index;
        in_flight.push_back(request);
      end else if (fetching && fetch_order.size() > 0) begin
        if (fetch_wait > 0) begin
          fetch_wait--;
        end else begin
          request_t request;
          automatic int pick = fetch_order.pop_front();
          request.unit = pick == 100 ? 3 : pick / 8;
          request.index = pick == 100 ? 5 : pick % 8;
          request.cycle = cycle;
          request.slot = fetching && current_slot >= 0 && slot_loop_known[current_slot] ? current_slot : -1;
          request.saved_slot = -1;
          request.incoming_slot = -1;
          request.probe = 0;
          lc_req_valid <= 1'b1;
          lc_req_unit <= request.unit;
          lc_req_index <= request.index;
          in_flight.push_back(request);
          fetch_wait = random_below(counter_fetch_gap + 1);
        end
      end
      if (core_checks_on && lc_rsp_valid) begin
        if (in_flight.size() == 0) begin
          fail("drn_lc", "loop-counter response with no request");
        end else begin
          automatic request_t request = in_flight.pop_front();
          automatic int latency = int'(cycle - 1 - request.cycle);
          if (!loop_counter_in_time(latency))
            fail("drn_lc", $sformatf("response %0d cycles after its request (limit %0d)", latency,
                                     LOOP_COUNTER_LIMIT_CYCLES));
          if (request.unit == 3) begin
            if (lc_rsp_data !== 32'h0)
              fail("drn_lc", $sformatf("unit 3 returned %h, not 0", lc_rsp_data));
          end else if (request.slot >= 0) begin
            automatic logic [31:0] expected = loop_word(slot_loop[request.slot], request.unit, request.index);
            automatic bit saved = request.saved_slot >= 0
                                  && lc_rsp_data === loop_word(frozen_counters, request.unit, request.index);
            automatic bit incoming = request.incoming_slot >= 0
                                     && lc_rsp_data === loop_word(slot_loop[request.incoming_slot], request.unit,
                                                                  request.index);
            if (lc_rsp_data !== expected && !saved && !incoming)
              fail("drn_lc", $sformatf("counter %0d of unit %0d of slot %0d is %h, expected %h", request.index,
                                       request.unit, request.slot, lc_rsp_data, expected));
          end
          counter_responses_checked++;
          if (fetching && !request.probe && request.unit < 3) begin
            counters[request.unit * 8 + request.index] <= lc_rsp_data;
            counters_fetched++;
          end
        end
      end
      if (core_checks_on && in_flight.size() > 0 && cycle - 1 - in_flight[0].cycle > LOOP_COUNTER_LIMIT_CYCLES) begin
        fail("drn_lc", $sformatf("no response %0d cycles after a request", cycle - 1 - in_flight[0].cycle));
        void'(in_flight.pop_front());
      end
      if (fetching && fetch_order.size() == 0 && in_flight.size() == 0) begin
        fetching = 0;
        fetch_expected = 0;
        fetch_rounds++;
      end

      // DRAIN SEQUENCE
      if (core_checks_on && checks_before) begin
        automatic logic [4:0] rose = req_now & ~req_before;
        automatic logic [4:0] fell = req_before & ~req_now;
        if (rose[0] && fetch_expected)
          fail("drain", $sformatf("issue stopped after a release before the 24 restored counters were fetched (%0d)",
                                  counters_fetched));
        if (rose[1] && !(issue_req && (issue_ack || drain_after_reset)))
          fail("drain", "drn_mtx_req rose before issue was stopped and acknowledged");
        if (rose[2] && !(mtx_req && mtx_ack))
          fail("drain", "drn_vec_req rose before the matrix acknowledge");
        if (rose[3] && !(vec_req && vec_ack))
          fail("drain", "drn_dma_ld_req rose before the vector acknowledge");
        if (rose[4] && !(dma_ld_req && dma_ld_ack))
          fail("drain", "drn_dma_st_req rose before the DMA load acknowledge");
        if ((rose & ack_now) != 0)
          fail("drain", $sformatf("requests %b rose while their acknowledges %b were still high", rose, ack_now));
        if (freeze && !freeze_before && !(req_now == 5'b11111 && ack_now == 5'b11111))
          fail("drain", $sformatf("freeze rose with requests %b and acknowledges %b", req_now, ack_now));
        if (fell != 0 && !(req_now == 0 && freeze_before && !freeze))
          fail("drain", $sformatf("requests %b fell outside a release (freeze %0d before, %0d now)", fell,
                                  freeze_before, freeze));
        if (!freeze && freeze_before && req_now != 0)
          fail("drain", $sformatf("freeze fell with requests %b still high", req_now));
        if (freeze && req_now != 5'b11111)
          fail("drain", $sformatf("frozen with requests %b", req_now));

        // FREEZE LATENCY
        if (dma_st_req && dma_st_ack && !freeze)
          st_ack_cycles++;
        else
          st_ack_cycles = 0;
        if (!freeze_in_time(st_ack_cycles))
          fail("latency", $sformatf("drn_freeze not high %0d cycles after drn_dma_st_ack (limit %0d)",
                                    st_ack_cycles, FREEZE_LIMIT_CYCLES));

        // CAPTURE AND RELEASE
        if (freeze && !freeze_before) begin
          frozen_counters = counters;
          freeze_latencies_checked++;
          freeze_count++;
          drain_after_reset = 0;
        end
        if (!freeze && freeze_before) begin
          if (swap_expected && swap_restore && release_slot >= 0 && !semaphore_offered)
            fail("drain", "released before the semaphore write-back reached the snapshot port");
          release_count++;
          if (release_slot >= 0)
            current_slot = release_slot;
          fetch_expected = 1;
          start_fetch();
        end
      end
    end
    req_before = req_now;
    freeze_before = freeze;
    checks_before = core_checks_on && rst_n;
  end

  initial begin
    issue_ack = 1'b0;
    mtx_ack = 1'b0;
    vec_ack = 1'b0;
    dma_ld_ack = 1'b0;
    dma_st_ack = 1'b0;
    lc_req_valid = 1'b0;
    lc_req_unit = '0;
    lc_req_index = '0;
    for (int i = 0; i < 24; i++)
      counters[i] = 32'h1000 * (i + 1);
  end

endmodule
