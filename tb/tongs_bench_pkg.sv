package tongs_bench_pkg;
  import tongs_model::*;

  // VERDICT
  int error_count = '0;
  int error_limit = 25;
  realtime watchdog_ns = 40000.0;               // a run that moves a large image moves it on
  string test_name = "workload";

  function automatic void fail(string check, string message);
    if (error_count >= error_limit)
      return;
    error_count++;
    $display("ERROR at %0.3f ns [%s] %s", $realtime, check, message);
    if (error_count >= error_limit) begin
      $display("BENCH FAIL: %0d errors in run %s", error_count, test_name);
      $error("run %s failed", test_name);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("NOTE  at %0.3f ns %s", $realtime, message);
  endfunction

  // RANDOM NUMBERS
  longint unsigned random_state = 64'h2545F4914F6CDD1D;

  function automatic void seed_random(int unsigned seed);
    random_state = 64'h2545F4914F6CDD1D ^ (longint'(seed) * 64'h9E3779B97F4A7C15);
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    if (limit == 0)
      return 0;
    return (random_state >> 11) % limit;
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // RESET STATE
  bit core_checks_on = '0;                      // core outputs are judged
  bit mgmt_checks_on = '0;
  int core_resets = '0;
  int mgmt_resets = '0;

  // ENVIRONMENT KNOBS
  int axi_read_latency = 8;
  int axi_latency_spread = '0;                  // extra random latency per read burst
  bit axi_reorder = '0;                         // bursts of different IDs may overtake
  int axi_ready_percent = 100;
  int axi_response_gap_percent = '0;
  int axi_write_response_delay = 3;
  int axi_write_response_base = '0;             // cycles every B waits before its random delay
  int b_error_countdown = '0;                   // the Nth write response from now is SLVERR, 0 for none
  int r_error_countdown = '0;                   // the Nth read beat from now is SLVERR, 0 for none
  int snp_latency[3] = '{2, 2, 2};
  int snp_latency_spread = '0;
  int snp_ready_percent = 100;
  int snp_response_gap_percent = '0;
  bit stale_response_after_reset = '0;
  int stale_responses_offered = '0;
  int drain_ack_delay = 3;
  int drain_ack_fall_delay = '0;                // cycles an acknowledge outlives its request, 0 for the usual delay
  int counter_fetch_delay = 12;
  int counter_fetch_gap = 2;
  bit counters_run = 1;
  bit probe_counter_after_reset = '0;
  bit probe_unit3 = '0;
  bit probe_during_swap = '0;                   // loop-counter requests while a swap runs frozen
  bit counter_every_cycle = '0;                 // a loop-counter request in every cycle, through a core reset
  int tx_credit_delay = 1;
  bit tx_credit_hold = '0;
  int rx_gap_percent = '0;
  int send_after_credits = '0;                  // the partner's next flit waits until it holds this many credits

  // ENVIRONMENT STATE
  word_map_t unit_words;                    // accumulators, scratchpad, semaphores: key = unit, word
  word_map_t memory_words;                  // AXI memory: key = byte address / 64
  word_map_t expected_unit_words;
  word_map_t expected_memory_words;

  function automatic logic [511:0] unit_read(longint unsigned key);
    return word_at(unit_words, 0, key);
  endfunction

  function automatic void unit_write(longint unsigned key, logic [511:0] data, logic [63:0] strobe);
    logic [511:0] word = word_at(unit_words, 0, key);
    for (int k = 0; k < 64; k++)
      if (strobe[k])
        word[8*k +: 8] = data[8*k +: 8];
    unit_words[key] = word;
  endfunction

  function automatic logic [511:0] memory_read(longint unsigned word);
    return word_at(memory_words, 1, word);
  endfunction

  function automatic void memory_write(longint unsigned word, logic [511:0] data, logic [63:0] strobe);
    logic [511:0] old = word_at(memory_words, 1, word);
    for (int k = 0; k < 64; k++)
      if (strobe[k])
        old[8*k +: 8] = data[8*k +: 8];
    memory_words[word] = old;
  endfunction

  // SWAP IN FLIGHT
  bit swap_expected = '0;                       // stream traffic is legal
  bit swap_save = '0;
  bit swap_restore = '0;
  int swap_out_slot = -1;
  int swap_in_slot = -1;
  range_list_t swap_out_ranges;
  range_list_t swap_in_ranges;
  longint unsigned swap_out_base = '0;
  longint unsigned swap_in_base = '0;
  longint unsigned swap_save_length = '0;
  longint unsigned swap_restore_length = '0;
  longint unsigned swap_cut = '0;
  key_list_t save_keys[4];                 // words each save engine reads, in order
  mask_map_t save_key_member[4];
  longint unsigned save_last_key[4] = '{default: '0};
  bit save_engine_used[4] = '{default: '0};
  bit save_received[4][longint unsigned];
  int save_pointer[4] = '{default: '0};
  longint unsigned save_segment_low[4] = '{default: '0};
  longint unsigned save_segment_high[4] = '{default: '0};
  longint unsigned restore_segment_low[4] = '{default: '0};
  longint unsigned restore_segment_high[4] = '{default: '0};
  mask_map_t restore_masks;                // snapshot bytes that the restore writes
  mask_map_t restore_written;
  mask_map_t write_masks;                  // memory bytes that the save writes
  mask_map_t write_written;
  mask_map_t read_words;                   // memory words of the incoming image
  mask_map_t read_seen;
  logic [511:0] expected_semaphores = '0;
  bit expected_semaphores_known = '0;
  int semaphore_writes = '0;
  bit semaphore_offered = '0;                   // the write-back has been valid at the port
  int semaphore_reads = '0;
  logic [511:0] semaphores_read = '0;
  longint first_stream_cycle = '0;
  longint last_stream_cycle = '0;
  longint last_any_write_cycle = '0;
  realtime first_stream_time = 0.0;
  realtime last_stream_time = 0.0;
  realtime first_read_beat_time = 0.0;
  realtime last_read_beat_time = 0.0;
  int read_beats = '0;
  realtime first_write_beat_time = 0.0;
  realtime last_write_beat_time = 0.0;
  int write_beats = '0;

  // Checkers call this as a save engine receives a word.
  function automatic void save_word_received(int engine, longint unsigned key);
    if (!swap_expected || !save_engine_used[engine])
      return;
    save_received[engine][key] = 1;
    while (save_pointer[engine] < save_keys[engine].size()
           && save_received[engine].exists(save_keys[engine][save_pointer[engine]]))
      save_pointer[engine]++;
  endfunction

  function automatic bit save_running(int engine);
    return swap_expected && save_engine_used[engine] && save_pointer[engine] < save_keys[engine].size();
  endfunction

  function automatic longint unsigned save_lowest_unread(int engine);
    return save_keys[engine][save_pointer[engine]];
  endfunction

  function automatic void stream_cycle(longint cycle, bit is_end);
    if (!is_end && first_stream_cycle < 0) begin
      first_stream_cycle = cycle;
      first_stream_time = $realtime;
    end
    if (is_end) begin
      last_stream_cycle = cycle;
      last_stream_time = $realtime;
    end
  endfunction

  function automatic void plan_swap(bit save, bit restore, range_list_t out_ranges, longint unsigned out_base,
                                    range_list_t in_ranges, longint unsigned in_base);
    swap_save = save;
    swap_restore = restore;
    swap_out_ranges = out_ranges;
    swap_in_ranges = in_ranges;
    swap_out_base = out_base;
    swap_in_base = in_base;
    swap_save_length = save ? image_length(out_ranges) : 0;
    swap_restore_length = restore ? image_length(in_ranges) : 0;
    swap_cut = cut_size(save, restore, swap_save_length, swap_restore_length);
    restore_masks.delete();
    restore_written.delete();
    write_masks.delete();
    write_written.delete();
    read_words.delete();
    read_seen.delete();
    for (int e = 0; e < NUM_ENGINES; e++) begin
      int s = save_segment(save, restore, e);
      int r = restore_segment(save, restore, e);
      save_keys[e].delete();
      save_key_member[e].delete();
      save_received[e].delete();
      save_pointer[e] = 0;
      save_engine_used[e] = s >= 0;
      save_segment_low[e] = 0;
      save_segment_high[e] = 0;
      restore_segment_low[e] = 0;
      restore_segment_high[e] = 0;
      if (s >= 0) begin
        segment(swap_cut, s, swap_save_length, save_segment_low[e], save_segment_high[e]);
        save_keys[e] = segment_keys(out_ranges, save_segment_low[e], save_segment_high[e]);
        for (int i = 0; i < save_keys[e].size(); i++)
          save_key_member[e][save_keys[e][i]] = '1;
        save_last_key[e] = save_keys[e].size() > 0 ? save_keys[e][$] : 0;
        memory_masks(out_base, save_segment_low[e], save_segment_high[e], write_masks);
      end
      if (r >= 0) begin
        segment(swap_cut, r, swap_restore_length, restore_segment_low[e], restore_segment_high[e]);
        segment_masks(in_ranges, restore_segment_low[e], restore_segment_high[e], restore_masks);
      end
    end
    if (restore)
      for (longint unsigned word = in_base >> 6; word <= (in_base + swap_restore_length - 1) >> 6; word++)
        read_words[word] = '1;
    semaphore_writes = 0;
    semaphore_offered = 0;
    semaphore_reads = 0;
    first_stream_cycle = -1;
    last_stream_cycle = -1;
    last_any_write_cycle = -1;
    read_beats = 0;
    write_beats = 0;
    swap_expected = 1;
  endfunction

  // LOOP STATE
  loop_state_t slot_loop[32];            // rows 0-5 as the bench expects them
  bit slot_loop_known[32] = '{default: '0};
  logic [511:0] slot_semaphores[32] = '{default: '0};
  bit slot_semaphores_known[32] = '{default: '1};
  int current_slot = -1;                   // slot whose counters the units fetch
  int release_slot = -1;                   // tenant that the next release starts
  loop_state_t frozen_counters = '{default: '0};            // drn_lc inputs when freeze rose
  int freeze_count = '0;
  int release_count = '0;
  int counters_fetched = '0;                    // after the last release
  bit fetch_expected = '0;
  int fetch_rounds = '0;
  int counter_responses_checked = '0;
  int probes_during_swap = '0;
  int freeze_latencies_checked = '0;
  int axi_bursts_checked = '0;
  int snapshot_transfers_checked = '0;

  // A row 7 write, a CLEAR and a core reset clear the saved flag, and a restore then writes zero semaphores.
  function automatic void forget_semaphores(int slot);
    slot_semaphores[slot] = '0;
    slot_semaphores_known[slot] = 1;
  endfunction

  // MANAGEMENT LINK
  typedef struct {
    logic [63:0] data;
    bit last;
    int gap;                               // idle cycles before this flit
  } flit_t;

  typedef struct {
    logic [63:0] word[3];
    int length;
    longint mgmt_cycle;
    int link_epoch;
  } packet_t;

  flit_t send_queue[$];
  packet_t received_packets[$];
  int partner_credits = '0;
  int flits_sent = '0;
  int packets_cut = '0;
  int flits_lost_in_reset = '0;
  int block_tx_credits = '0;                    // tx credits the block holds, as the partner counts them
  int rx_credit_edges[$];                  // clk_mgmt edges after the pin rose that saw the first 8 credits

  function automatic void send_packet(logic [63:0] words[$], int gap);
    foreach (words[i]) begin
      flit_t flit;
      flit.data = words[i];
      flit.last = i == words.size() - 1;
      flit.gap = i == 0 ? gap : 0;
      send_queue.push_back(flit);
    end
  endfunction

endpackage
