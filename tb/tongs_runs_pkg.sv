package tongs_runs_pkg;
  import tongs_model::*;
  import tongs_bench_pkg::*;

  // SIGNALS SEEN BY THE RUNS
  event core_edge;
  event mgmt_edge;
  logic rst_core_level = 1'b0;
  logic rst_mgmt_level = 1'b0;
  real core_period = 1.0;
  real mgmt_period = 2.5;
  logic freeze_level = '0;
  int w_bursts_done = '0;
  int w_beat_in_burst = '0;
  int b_received = '0;
  int r_beats_open = '0;

  typedef struct {
    int tag;
    int flits;
    logic [3:0] code;                      // the expected code; fields are judged only when it comes
    logic [15:0] codes;
    bit optional;
    bit may_be_passed;                     // an accepted PREEMPT, answered when its swap ends
    int core_epoch;
    bit check_state;
    bit frozen;
    bit tenant;
    bit check_slot;
    logic [4:0] slot;
    bit check_crc;
    logic [31:0] crc;
    bit check_row;
    logic [127:0] row;
    string what;
  } expect_t;

  typedef struct {
    int out_slot;
    int in_slot;
    bit save;
    bit restore;
    bit hold;
    bit write_error;                       // the memory answers one B with SLVERR
    bit read_error;                        // the memory answers one R beat with SLVERR
    int tag;
    logic [3:0] code;
    bit planned;
    byte_list_t outgoing;
    byte_list_t incoming;
  } swap_t;

  localparam longint unsigned BASE_A = 40'h00_0040_0000;
  localparam longint unsigned BASE_B = 40'h00_0080_0000;
  localparam longint unsigned BASE_C = 40'h01_2340_0000;
  localparam longint unsigned BASE_D = 40'hF0_0000_1000;
  localparam longint unsigned BASE_E = 40'h20_0000_0000;

  // Static class methods are compiled once; module tasks would be inlined at every call site.
  class tongs_runs;

    // EXPECTED STATUS PACKETS
    static expect_t awaited[$];
    static packet_t answers[int];
    static bit lost[int];
    static packet_t delivered[int];
    static int seen_epoch = '0;
    static bit core_flag_pending = '0;
    static int next_tag = 16;
    static int answer_timeout = 8000;
    static int release_query_tag = '0;
    static bit trace_status = $test$plusargs("trace_status");

    static function expect_t expectation(string what, logic [3:0] code, int flits = 2);
      expect_t e;
      e.tag = 0;
      e.flits = flits;
      e.code = code;
      e.codes = 16'h1 << code;
      e.optional = 0;
      e.may_be_passed = 0;
      e.core_epoch = core_resets;
      e.check_state = 0;
      e.frozen = 0;
      e.tenant = 0;
      e.check_slot = 0;
      e.slot = '0;
      e.check_crc = 0;
      e.crc = '0;
      e.check_row = 0;
      e.row = '0;
      e.what = what;
      return e;
    endfunction

    static function string describe(packet_t packet);
      return $sformatf("tag %0d code %0d core_rst %0d link_rst %0d slot %0d frozen %0d tenant %0d, flits %h %h",
                       packet.word[0][59:52], packet.word[0][51:48], packet.word[0][47], packet.word[0][46],
                       packet.word[0][45:41], packet.word[0][40], packet.word[0][39], packet.word[1], packet.word[2]);
    endfunction

    static function void judge(packet_t packet);
      logic [63:0] header = packet.word[0];
      int tag = header[59:52];
      int code = header[51:48];
      int index = -1;
      expect_t e;

      // LINK RESET FLAG
      if (packet.link_epoch > seen_epoch) begin
        if (!header[46])
          fail("status", $sformatf("first status after the mgmt reset lacks LINK_RST: %s", describe(packet)));
        seen_epoch = packet.link_epoch;
      end else if (header[46]) begin
        fail("status", $sformatf("LINK_RST set with no mgmt reset before it: %s", describe(packet)));
      end

      if (trace_status)
        $display("TRACE at %0.3f ns status %s", $realtime, describe(packet));
      foreach (awaited[i])
        if (index < 0 && awaited[i].tag == tag)
          index = i;
      if (index < 0) begin
        if (delivered.exists(tag) && delivered[tag].link_epoch < packet.link_epoch
            && delivered[tag].word[0][51:48] inside {ST_SWAP_DONE, ST_CRC_ERROR, ST_AXI_ERROR}
            && (delivered[tag].word[0] & ~(64'h3 << 46)) == (header & ~(64'h3 << 46))
            && delivered[tag].word[1] == packet.word[1]) begin
          note($sformatf("completion status of tag %0d sent again after the mgmt reset", tag));
          return;
        end
        fail("status", $sformatf("status that no command awaits: %s", describe(packet)));
        return;
      end
      begin
        expect_t passed[$];
        for (int i = 0; i < index; i++) begin
          expect_t skipped = awaited.pop_front();
          if (skipped.may_be_passed && !skipped.optional) begin
            passed.push_back(skipped);
            continue;
          end
          if (!skipped.optional)
            fail("status", $sformatf("no status for tag %0d (%s) before tag %0d", skipped.tag, skipped.what, tag));
          lost[skipped.tag] = 1;
        end
        e = awaited.pop_front();
        while (passed.size() > 0)
          awaited.push_front(passed.pop_back());
      end

      // CORE RESET FLAG
      if (core_flag_pending) begin
        if (header[47])
          core_flag_pending = 0;
        else if (e.core_epoch == core_resets)
          fail("status", $sformatf("first status after the core reset lacks CORE_RST: %s", describe(packet)));
      end else if (header[47]) begin
        fail("status", $sformatf("CORE_RST set with no core reset before it: %s", describe(packet)));
      end

      // FIELDS
      if (!e.codes[code])
        fail("status", $sformatf("%s answered code %0d, expected one of %b: %s", e.what, code, e.codes, describe(packet)));
      if (packet.length != e.flits)
        fail("status", $sformatf("%s answered with %0d flits, expected %0d", e.what, packet.length, e.flits));
      if (e.flits == 2) begin
        if (code inside {ST_SWAP_DONE, ST_CRC_ERROR, ST_AXI_ERROR}) begin
          if (packet.word[1][63:32] != 0 || (e.check_crc && code == e.code && packet.word[1][31:0] != e.crc))
            fail("status", $sformatf("%s reports CRC flit %h, expected %h", e.what, packet.word[1], e.crc));
        end else if (packet.word[1] != 0) begin
          fail("status", $sformatf("%s: second flit %h, expected zero", e.what, packet.word[1]));
        end
      end
      if (e.check_state && code == e.code && (header[40] != e.frozen || header[39] != e.tenant))
        fail("status", $sformatf("%s: frozen %0d tenant %0d, expected %0d %0d", e.what, header[40], header[39], e.frozen,
                                 e.tenant));
      if (e.check_slot && code == e.code && header[45:41] != e.slot)
        fail("status", $sformatf("%s: current slot %0d, expected %0d", e.what, header[45:41], e.slot));
      if (e.check_row && {packet.word[2], packet.word[1]} != e.row)
        fail("status", $sformatf("%s: row %h, expected %h", e.what, {packet.word[2], packet.word[1]}, e.row));
      answers[tag] = packet;
      delivered[tag] = packet;
    endfunction

    // COMMANDS
    static task stop_run(string why);
      note($sformatf("partner credits %0d, flits queued %0d, flits sent %0d, statuses awaited %0d, freeze %0d",
                     partner_credits, send_queue.size(), flits_sent, awaited.size(), freeze_level));
      fail("timeout", why);
      $display("BENCH FAIL: %s", why);
      $error("run %s failed", test_name);
      $finish;
    endtask

    static task command(input logic [63:0] words[$], input expect_t e, output int tag, input int gap = 0);
      tag = next_tag;
      next_tag = (next_tag + 1) % 256;
      words[0][59:52] = tag;
      e.tag = tag;
      answers.delete(tag);
      lost.delete(tag);
      delivered.delete(tag);
      awaited.push_back(e);
      if (trace_status)
        $display("TRACE at %0.3f ns command tag %0d: %s", $realtime, tag, e.what);
      send_packet(words, gap);
    endtask

    static task wait_answer(input int tag, output packet_t packet, output bit got);
      int waited = 0;
      while (!answers.exists(tag) && !lost.exists(tag)) begin
        @(mgmt_edge);
        waited++;
        if (waited > answer_timeout)
          stop_run($sformatf("no status for tag %0d", tag));
      end
      got = answers.exists(tag);
      if (got)
        packet = answers[tag];
    endtask

    static task expect_done(input int tag);
      packet_t packet;
      bit got;
      wait_answer(tag, packet, got);
    endtask

    static function void all_optional();
      foreach (awaited[i])
        awaited[i].optional = 1;
    endfunction

    static function void make_mandatory(int tag);
      foreach (awaited[i])
        if (awaited[i].tag == tag)
          awaited[i].optional = 0;
    endfunction

    static task write_row(input int slot, input int row, input logic [127:0] bits, output int tag,
                             input bit optional = 0);
      logic [63:0] words[$];
      expect_t e = expectation($sformatf("CTX_WRITE slot %0d row %0d", slot, row), ST_OK);
      e.optional = optional;
      words.push_back(command_header(OP_CTX_WRITE, 8'h0, slot, {1'b0, row[3:0]}, 3'b000));
      words.push_back(bits[63:0]);
      words.push_back(bits[127:64]);
      command(words, e, tag);
      if (row == 7)
        forget_semaphores(slot);
    endtask

    static task read_row(input int slot, input int row, input logic [127:0] bits, output int tag);
      logic [63:0] words[$];
      expect_t e = expectation($sformatf("CTX_READ slot %0d row %0d", slot, row), ST_OK, 3);
      e.check_row = 1;
      e.row = bits;
      words.push_back(command_header(OP_CTX_READ, 8'h0, slot, {1'b0, row[3:0]}, 3'b000));
      command(words, e, tag);
    endtask

    static task simple_command(input logic [3:0] opcode, input int slot, input logic [15:0] codes, input string what,
                                  output int tag, input bit optional = 0);
      logic [63:0] words[$];
      expect_t e = expectation(what, ST_OK);
      e.codes = codes;
      e.optional = optional;
      words.push_back(command_header(opcode, 8'h0, slot, 5'd0, 3'b000));
      command(words, e, tag);
    endtask

    // BLOCK STATE AS THE MODEL SEES IT
    static range_list_t slot_ranges[32];
    static longint unsigned slot_base[32] = '{default: '0};
    static logic [31:0] slot_crc[32] = '{default: '0};
    static bit slot_crc_good[32] = '{default: '0};
    static longint unsigned slot_length[32] = '{default: '0};
    static bit slot_valid[32] = '{default: '0};
    static bit tenant_valid = '0;
    static int tenant_slot = '0;
    static bit frozen = '0;

    static task query(input bit check = 1, input bit optional = 0, output int tag);
      logic [63:0] words[$];
      expect_t e = expectation("QUERY", ST_OK);
      e.check_state = check;
      e.frozen = frozen;
      e.tenant = tenant_valid;
      e.check_slot = check && tenant_valid;
      e.slot = tenant_slot;
      e.optional = optional;
      words.push_back(command_header(OP_QUERY, 8'h0, 5'd0, 5'd0, 3'b000));
      command(words, e, tag);
    endtask

    static task query_now();
      int tag;
      query(1, 0, tag);
      expect_done(tag);
    endtask

    // SLOTS AND TENANTS
    static function range_t span(int unit, longint unsigned start, longint unsigned length);
      range_t r;
      r.unit = unit;
      r.start = start;
      r.length = length;
      return r;
    endfunction

    static task setup_slot(input int slot, input range_list_t ranges, input longint unsigned base, input int seed,
                              input bit bad_crc = 0);
      byte_list_t image;
      logic [31:0] crc;
      longint unsigned length = image_length(ranges);
      int tag;
      for (longint unsigned i = 0; i < length; i++) begin
        logic [31:0] noise = mix(longint'(seed) * 64'd1000003 + i);
        image.push_back(noise[7:0]);
      end
      write_memory(base, image, memory_words);
      crc = crc32(image);
      for (int i = 0; i < 24; i++)
        slot_loop[slot][i] = mix(longint'(seed) * 977 + i);
      slot_loop_known[slot] = 1;
      slot_ranges[slot] = ranges;
      slot_base[slot] = base;
      slot_crc[slot] = bad_crc ? crc ^ 32'h0000_0100 : crc;
      slot_crc_good[slot] = !bad_crc;
      slot_length[slot] = length;
      for (int row = 0; row < 6; row++)
        write_row(slot, row, loop_row(slot_loop[slot], row), tag);
      write_row(slot, 6, descriptor_row(base, ranges.size()), tag);
      for (int row = 8; row < 8 + (ranges.size() + 1) / 2; row++)
        write_row(slot, row, ranges_row(ranges, row), tag);
      write_row(slot, 7, crc_row(slot_crc[slot], length), tag);
      expect_done(tag);
      slot_valid[slot] = 1;
    endtask

    // Row 7 rewritten with the model's CRC, so a restore of a saved slot runs even where the saved CRC was wrong.
    static task refresh_crc_row(input int slot);
      int tag;
      write_row(slot, 7, crc_row(slot_crc[slot], slot_length[slot]), tag);
      expect_done(tag);
    endtask

    static task check_slot_rows(input int slot);
      int tag;
      for (int row = 0; row < 6; row++)
        read_row(slot, row, loop_row(slot_loop[slot], row), tag);
      read_row(slot, 7, crc_row(slot_crc[slot], slot_length[slot]), tag);
      expect_done(tag);
    endtask

    static task check_all_rows(input int slot);
      int tag;
      for (int row = 0; row < 6; row++)
        read_row(slot, row, loop_row(slot_loop[slot], row), tag);
      read_row(slot, 6, descriptor_row(slot_base[slot], slot_ranges[slot].size()), tag);
      read_row(slot, 7, crc_row(slot_crc[slot], slot_length[slot]), tag);
      // Range rows past the list were never written, and hold unspecified contents since power-on
      for (int row = 8; row < 8 + (slot_ranges[slot].size() + 1) / 2; row++)
        read_row(slot, row, ranges_row(slot_ranges[slot], row), tag);
      expect_done(tag);
    endtask

    // The running tenant changes some of its data and its semaphores.
    static task tenant_works(input int slot);
      range_list_t ranges = slot_ranges[slot];
      for (int i = 0; i < 24; i++) begin
        range_t pick = ranges[random_below(ranges.size())];
        longint unsigned address = pick.start + random_below(pick.length);
        longint unsigned key = unit_key(pick.unit, address);
        logic [511:0] word = unit_read(key);
        word[8*address[5:0] +: 8] = ~word[8*address[5:0] +: 8];
        word[8*(63 - address[5:0]) +: 8] = word[8*(63 - address[5:0]) +: 8] ^ 8'h3C;
        unit_words[key] = word;
      end
      unit_words[unit_key(UNIT_SEMAPHORE, 0)] = initial_word(7, random_below(1 << 30));
    endtask

    static task wait_fetch();
      int waited = 0;
      while (fetch_expected) begin
        @(core_edge);
        waited++;
        if (waited > 5000)
          stop_run("the units never fetched their 24 counters");
      end
    endtask

    static task wait_freeze(input bit level);
      int waited = 0;
      while (freeze_level !== level) begin
        @(core_edge);
        waited++;
        if (waited > 2000)
          stop_run($sformatf("drn_freeze never reached %0d", level));
      end
    endtask

    static function void make_optional(int tag);
      foreach (awaited[i])
        if (awaited[i].tag == tag)
          awaited[i].optional = 1;
    endfunction

    // SWAPS
    static function void compare_words(ref word_map_t actual, ref word_map_t expected, input int space,
                                          input string what);
      int shown = 0;
      longint unsigned keys[$];
      foreach (actual[k])
        keys.push_back(k);
      foreach (expected[k])
        if (!actual.exists(k))
          keys.push_back(k);
      foreach (keys[i]) begin
        longint unsigned k = keys[i];
        logic [511:0] got = word_at(actual, space, k);
        logic [511:0] want = word_at(expected, space, k);
        if (space == 0 && (k >> 18) == UNIT_SEMAPHORE)
          continue;
        if (got !== want && shown < 4) begin
          shown++;
          fail(what, $sformatf("word 0x%0h (%s) differs from the reference model:\n  got  %h\n  want %h", k,
                               space == 0 ? $sformatf("unit %0d address 0x%0h", k >> 18, (k & 18'h3FFFF) << 6)
                                          : $sformatf("address 0x%0h", k << 6), got, want));
        end
      end
    endfunction

    static task start_swap(inout swap_t s, input bit optional = 0, input logic [15:0] also = 0);
      logic [63:0] words[$];
      expect_t e;
      bit crc_ok = !s.restore || slot_crc_good[s.in_slot];
      s.code = preempt_outcome(0, fetch_expected, s.save, s.restore, tenant_valid, frozen, s.out_slot == s.in_slot,
                               slot_valid[s.in_slot], crc_ok);
      s.planned = s.code inside {ST_SWAP_DONE, ST_CRC_ERROR};
      if (s.planned && (s.write_error || s.read_error))
        s.code = ST_AXI_ERROR;
      e = expectation($sformatf("PREEMPT %0d->%0d save %0d restore %0d", s.out_slot, s.in_slot, s.save, s.restore),
                      s.code);
      e.codes = e.codes | also;

      e.optional = optional;
      if (s.planned) begin
        if (s.save)
          s.outgoing = gather_image(slot_ranges[s.out_slot], unit_words);
        if (s.restore)
          s.incoming = read_memory(slot_base[s.in_slot], slot_length[s.in_slot], memory_words);
        expected_unit_words = unit_words;
        expected_memory_words = memory_words;
        apply_swap(s.save, s.restore, crc_ok, slot_ranges[s.out_slot], slot_base[s.out_slot], slot_ranges[s.in_slot],
                   slot_base[s.in_slot], expected_unit_words, expected_memory_words);
        plan_swap(s.save, s.restore, slot_ranges[s.out_slot], slot_base[s.out_slot], slot_ranges[s.in_slot],
                  slot_base[s.in_slot]);
        swap_out_slot = s.save ? s.out_slot : -1;
        swap_in_slot = s.restore ? s.in_slot : -1;
        expected_semaphores_known = s.restore && slot_semaphores_known[s.in_slot];
        expected_semaphores = slot_semaphores[s.in_slot];
        release_slot = (s.code == ST_SWAP_DONE && s.restore && !s.hold) ? s.in_slot : -1;
        if (s.code == ST_SWAP_DONE && s.save) begin
          e.check_crc = 1;
          e.crc = crc32(s.outgoing);
        end
        if (s.code == ST_CRC_ERROR) begin
          e.check_crc = 1;
          e.crc = crc32(s.incoming);
        end
        if (s.code == ST_AXI_ERROR) begin
          e.check_crc = 1;
          e.crc = '0;
        end
        tenant_valid = 0;
        e.may_be_passed = 1;
        e.check_state = 1;
        e.frozen = !(s.code == ST_SWAP_DONE && s.restore && !s.hold);
        e.tenant = s.code == ST_SWAP_DONE && s.restore;
        if (s.code == ST_SWAP_DONE && s.restore) begin
          e.check_slot = 1;
          e.slot = s.in_slot;
        end
      end
      words.push_back(preempt_header(8'h0, s.out_slot, s.in_slot, s.save, s.restore, s.hold));
      command(words, e, s.tag);
    endtask

    static task finish_swap(inout swap_t s, input bit measure = 0, input int limit = SWAP_CYCLES_LIMIT);
      packet_t packet;
      bit got;
      wait_answer(s.tag, packet, got);
      if (!got) begin
        swap_expected = 0;
        note($sformatf("PREEMPT tag %0d was lost to a reset", s.tag));
        return;
      end
      settle_swap(s, packet, measure, limit);
    endtask

    // Judges a swap's data and moves the model on, from the status packet of its PREEMPT.
    static task settle_swap(inout swap_t s, input packet_t packet, input bit measure = 0,
                            input int limit = SWAP_CYCLES_LIMIT);
      int code;
      code = packet.word[0][51:48];
      if (code != s.code && s.restore && s.planned)
        note($sformatf("the model's CRC of the incoming image is %h, the block reports %h", crc32(s.incoming),
                       packet.word[1][31:0]));
      if (!(code inside {ST_SWAP_DONE, ST_CRC_ERROR, ST_AXI_ERROR})) begin
        if (swap_expected && (write_written.size() > 0 || restore_written.size() > 0 || read_seen.size() > 0))
          fail("swap", $sformatf("a PREEMPT answered %0d moved data", code));
        swap_expected = 0;
        return;
      end
      if (!s.planned) begin
        fail("swap", $sformatf("a PREEMPT that the model refuses ran a swap (code %0d)", code));
        return;
      end

      // Wait for writes still on their way.
      repeat (4) @(core_edge);
      swap_expected = 0;

      // COVERAGE OF THE IMAGES
      foreach (write_masks[w])
        if (!write_written.exists(w) || write_written[w] != write_masks[w]) begin
          fail("W", $sformatf("image bytes at 0x%0h never written (%h of %h)", w << 6,
                              write_written.exists(w) ? write_written[w] : 64'h0, write_masks[w]));
          break;
        end
      foreach (restore_masks[k])
        if (code != ST_AXI_ERROR && (!restore_written.exists(k) || restore_written[k] != restore_masks[k])) begin
          fail("snp_wr", $sformatf("restore bytes of unit %0d word 0x%0h never written", k >> 18, k & 18'h3FFFF));
          break;
        end
      foreach (read_words[w])
        if (!read_seen.exists(w)) begin
          fail("AR", $sformatf("image word at 0x%0h never read", w << 6));
          break;
        end

      // CONTENTS
      // After an AXI error the units' contents are not specified; the save's bursts are all still written.
      if (code != ST_AXI_ERROR)
        compare_words(unit_words, expected_unit_words, 0, "units");
      compare_words(memory_words, expected_memory_words, 1, "memory");

      // SEMAPHORES AND LOOP STATE
      if (s.save) begin
        if (semaphore_reads < 1)
          fail("swap", "the save never read the semaphores");
        slot_semaphores[s.out_slot] = semaphores_read;
        slot_semaphores_known[s.out_slot] = 1;
        slot_loop[s.out_slot] = frozen_counters;
        slot_loop_known[s.out_slot] = 1;
        if (s.write_error) begin
          slot_valid[s.out_slot] = 0;
        end else begin
          slot_crc[s.out_slot] = crc32(s.outgoing);
          slot_crc_good[s.out_slot] = 1;
          slot_length[s.out_slot] = s.outgoing.size();
          slot_valid[s.out_slot] = 1;
        end
      end
      if (code == ST_SWAP_DONE && s.restore && semaphore_writes != 1)
        fail("swap", $sformatf("%0d semaphore write-backs, expected one", semaphore_writes));
      if (code inside {ST_CRC_ERROR, ST_AXI_ERROR} && semaphore_writes != 0)
        fail("swap", $sformatf("semaphores written back after a swap that ended with code %0d", code));
      if ((s.write_error && b_error_countdown != 0) || (s.read_error && r_error_countdown != 0))
        fail("bench", "the swap ended before the memory could answer with its error");
      b_error_countdown = 0;
      r_error_countdown = 0;

      // CONTROL STATE
      if (code == ST_SWAP_DONE && s.restore) begin
        tenant_valid = 1;
        tenant_slot = s.in_slot;
        frozen = s.hold;
        if (s.hold)
          current_slot = s.in_slot;
      end else begin
        tenant_valid = 0;
        frozen = 1;
      end

      // THROUGHPUT
      if (first_stream_cycle >= 0) begin
        int cycles = int'((last_stream_time - first_stream_time) / core_period + 0.5);
        $display("INFO swap %0d->%0d (save %0d bytes, restore %0d bytes): swap_cycles %0d", s.out_slot, s.in_slot,
                 swap_save_length, swap_restore_length, cycles);
        if (measure) begin
          $display("INFO W beats %0d from cycle %0.0f to %0.0f, R beats %0d from cycle %0.0f to %0.0f", write_beats,
                   (first_write_beat_time - first_stream_time) / core_period,
                   (last_write_beat_time - first_stream_time) / core_period, read_beats,
                   (first_read_beat_time - first_stream_time) / core_period,
                   (last_read_beat_time - first_stream_time) / core_period);
          $display("FIGURE swap_cycles %0d", cycles);
          if (cycles > limit)
            fail("throughput", $sformatf("swap_cycles %0d exceeds %0d", cycles, limit));
        end
      end
    endtask

    static task swap(input int out_slot, input int in_slot, input bit save, input bit restore, input bit hold = 0,
                        input bit measure = 0, input int limit = SWAP_CYCLES_LIMIT, input int write_error_at = 0,
                        input int read_error_at = 0);
      swap_t s;
      s.out_slot = out_slot;
      s.in_slot = in_slot;
      s.save = save;
      s.restore = restore;
      s.hold = hold;
      s.write_error = write_error_at > 0;
      s.read_error = read_error_at > 0;
      b_error_countdown = write_error_at;
      r_error_countdown = read_error_at;
      start_swap(s);
      finish_swap(s, measure, limit);
      if (s.code == ST_SWAP_DONE && restore && !hold)
        wait_fetch();
    endtask

    // RESETS
    static task core_reset(input int cycles, input real phase = 0.37);
      @(core_edge);
      #(core_period * phase);
      core_checks_on = 0;
      core_resets++;
      core_flag_pending = 1;
      all_optional();
      rst_core_level = 1'b0;
      repeat (cycles) @(core_edge);
      #(core_period * 0.41);
      rst_core_level = 1'b1;
      @(core_edge);
      core_checks_on = 1;
      swap_expected = 0;
      fetch_expected = 0;
      release_slot = -1;
      tenant_valid = 0;
      frozen = 1;
      for (int i = 0; i < 32; i++) begin
        slot_valid[i] = 0;
        forget_semaphores(i);
      end
    endtask

    // The partner spends all its credits while the link sees the core in reset, so the first command after it
    // leaves as soon as the first credit comes back, in the first cycle the link sees the core out of reset.
    static task core_reset_link_drained(input int cycles, input real phase);
      int tag;
      fork
        core_reset(cycles, phase);
      join_none
      @(core_edge);
      while (rst_core_level !== 1'b0)
        @(core_edge);
      repeat (8) @(mgmt_edge);
      for (int i = 0; i < LINK_CREDITS; i++)
        query(0, 1, tag);
      while (partner_credits > 0 && rst_core_level === 1'b0)
        @(mgmt_edge);
      if (partner_credits > 0 || send_queue.size() > 0)
        fail("bench", $sformatf("the partner still held %0d credits at the end of the core reset", partner_credits));
      while (!core_checks_on)
        @(core_edge);
    endtask

    // Queries queued at the release leave as soon as the block has granted the partner a credit.
    static task mgmt_reset(input int cycles, input real phase = 0.43, input int queries_at_release = 0);
      @(mgmt_edge);
      #(mgmt_period * phase);
      mgmt_checks_on = 0;
      mgmt_resets++;
      all_optional();
      rst_mgmt_level = 1'b0;
      repeat (cycles) @(mgmt_edge);
      #(mgmt_period * 0.29);
      rst_mgmt_level = 1'b1;
      for (int i = 0; i < queries_at_release; i++)
        query(1, 0, release_query_tag);
      @(mgmt_edge);
      mgmt_checks_on = 1;
    endtask

    static task wait_partner_credits(input int cycles);
      int waited = 0;
      while (partner_credits != LINK_CREDITS) begin
        @(mgmt_edge);
        waited++;
        if (waited > cycles) begin
          fail("mgmt_rx", $sformatf("the partner holds %0d credits, not %0d", partner_credits, LINK_CREDITS));
          return;
        end
      end
    endtask

    static task begin_run();
      core_resets = 1;
      mgmt_resets = 1;
      core_flag_pending = 1;
      repeat (40) @(core_edge);
      #(0.37);
      rst_mgmt_level = 1'b1;
      repeat (3) @(core_edge);
      #(core_period * 0.41);
      rst_core_level = 1'b1;
      @(core_edge);
      core_checks_on = 1;
      @(mgmt_edge);
      mgmt_checks_on = 1;
      tenant_valid = 0;
      frozen = 1;
      wait_freeze(1);
      wait_partner_credits(200);
      query_now();
    endtask

    // LAYOUTS
    static function range_list_t layout(int kind);
      range_list_t r;
      case (kind)
        0: begin
          r.push_back(span(UNIT_ACCUMULATOR, 24'h000000, 24'h8000));
          r.push_back(span(UNIT_SCRATCHPAD, 24'h020000, 24'h4000));
          r.push_back(span(UNIT_SCRATCHPAD, 24'h040000, 24'h4000));
        end
        1: begin
          r.push_back(span(UNIT_ACCUMULATOR, 24'h000000, 24'h8000));
          r.push_back(span(UNIT_SCRATCHPAD, 24'h020000, 24'h4000));
          r.push_back(span(UNIT_SCRATCHPAD, 24'h060000, 24'h4000));
        end
        2: begin
          r.push_back(span(UNIT_ACCUMULATOR, 24'h000000, 24'h4000));
          r.push_back(span(UNIT_SCRATCHPAD, 24'h010000, 24'hC000));
        end
        3: begin
          r.push_back(span(UNIT_ACCUMULATOR, 24'h000000, 24'h4000));
          r.push_back(span(UNIT_SCRATCHPAD, 24'h00C000, 24'hC000));
        end
        4: begin
          r.push_back(span(UNIT_ACCUMULATOR, 24'h000013, 24'h1F00));
          r.push_back(span(UNIT_ACCUMULATOR, 24'h002345, 24'h0A11));
          r.push_back(span(UNIT_ACCUMULATOR, 24'h002D60, 24'h0007));
          r.push_back(span(UNIT_SCRATCHPAD, 24'h010007, 24'h2345));
          r.push_back(span(UNIT_SCRATCHPAD, 24'h015555, 24'h3210));
          r.push_back(span(UNIT_SCRATCHPAD, 24'h01A000, 24'h0041));
        end
        5: begin
          r.push_back(span(UNIT_ACCUMULATOR, 24'h000101, 24'h2FFF));
          r.push_back(span(UNIT_SCRATCHPAD, 24'h012345, 24'h1111));
          r.push_back(span(UNIT_SCRATCHPAD, 24'h013460, 24'h00A0));
          r.push_back(span(UNIT_SCRATCHPAD, 24'h020033, 24'h2FFF));
        end
        6: begin
          r.push_back(span(UNIT_ACCUMULATOR, 24'h000000, 24'h3000));
          r.push_back(span(UNIT_SCRATCHPAD, 24'h030000, 24'h3000));
        end
        7: begin
          r.push_back(span(UNIT_ACCUMULATOR, 24'h000000, 24'h3000));
          r.push_back(span(UNIT_SCRATCHPAD, 24'h030000, 24'h1800));
          r.push_back(span(UNIT_SCRATCHPAD, 24'h038000, 24'h1800));
        end
        8: begin
          r.push_back(span(UNIT_ACCUMULATOR, 24'h000040, 24'h0200));
          r.push_back(span(UNIT_SCRATCHPAD, 24'h004010, 24'h01F0));
        end
        9: begin
          r.push_back(span(UNIT_ACCUMULATOR, 24'h000000, 24'h0300));
          r.push_back(span(UNIT_SCRATCHPAD, 24'h004000, 24'h0100));
        end
        10: begin
          r.push_back(span(UNIT_ACCUMULATOR, 24'h000000, 24'h1000));
          r.push_back(span(UNIT_SCRATCHPAD, 24'h008000, 24'h1000));
        end
        12: begin
          for (int i = 0; i < 8; i++)
            r.push_back(span(UNIT_ACCUMULATOR, 24'h000100 + i * 24'h407, 24'h100 + i * 37));
          for (int i = 0; i < 8; i++)
            r.push_back(span(UNIT_SCRATCHPAD, 24'h002000 + i * 24'h50D, 24'h0C0 + i * 53));
        end
        // Four-way cut of 4 KB: the second range ends on the last cut, and the last segment holds short ranges
        // that each end in the low half of a word.
        13: begin
          r.push_back(span(UNIT_ACCUMULATOR, 24'h000123, 24'h0200));
          r.push_back(span(UNIT_ACCUMULATOR, 24'h000A47, 24'h2E00));
          for (int i = 0; i < 12; i++)
            r.push_back(span(UNIT_SCRATCHPAD, 24'h010005 + i * 24'h100, 24'h004B));
        end
        14: begin
          r.push_back(span(UNIT_ACCUMULATOR, 24'h0002C5, 24'h0061));
        end
        // Range count 0
        15: begin
        end
        default: begin
          r.push_back(span(UNIT_ACCUMULATOR, 24'h000000, 24'h1000));
          r.push_back(span(UNIT_SCRATCHPAD, 24'h008000, 24'h0800));
          r.push_back(span(UNIT_SCRATCHPAD, 24'h00A000, 24'h0800));
        end
      endcase
      return r;
    endfunction

    // Window of the last swap's stream transfers, from the first to the last W or R handshake. The checker stamps
    // a beat at the edge that takes it, so the window starts one period earlier to hold that beat's whole cycle.
    static function void report_overlap();
      realtime first = first_write_beat_time < first_read_beat_time ? first_write_beat_time : first_read_beat_time;
      realtime last = last_write_beat_time > last_read_beat_time ? last_write_beat_time : last_read_beat_time;
      if (write_beats == 0 || read_beats == 0) begin
        fail("bench", "the overlapped swap moved no W or no R beat");
        return;
      end
      $display("FIGURE overlap_start_ns %0.1f", first - core_period);
      $display("FIGURE overlap_end_ns %0.1f", last);
    endfunction

    // RUNS
    static task test_workload();
      begin_run();
      setup_slot(3, layout(0), BASE_A, 1);
      setup_slot(9, layout(1), BASE_B, 2);
      swap(3, 3, 0, 1);
      tenant_works(3);
      swap(3, 9, 1, 1, 0, 1);
      report_overlap();
      check_slot_rows(3);
      query_now();
    endtask

    static task test_ordering();
      begin_run();
      setup_slot(4, layout(2), BASE_A, 11);
      setup_slot(5, layout(3), BASE_B, 12);
      setup_slot(6, layout(2), BASE_C, 13);
      swap(4, 4, 0, 1);
      tenant_works(4);
      swap(4, 5, 1, 1);
      tenant_works(5);
      swap(5, 6, 1, 1);
      check_slot_rows(5);
      setup_slot(7, layout(7), BASE_D, 14);
      tenant_works(6);
      swap(6, 7, 1, 1);
      query_now();
    endtask

    static task test_large_image();
      begin_run();
      setup_slot(7, layout(7), BASE_D, 14);
      swap(7, 7, 0, 1);
      large_image(7);
    endtask

    // IMAGES PAST 16 MB
    // Two ranges just over 8 MB, one in each unit, make an image whose length needs 25 bits. The first ends
    // at an image offset that is not a whole word, which engines 1 to 3 walk past to find their starts. The
    // running tenant of slot 1 takes them as its descriptor, then is saved alone and restored alone.
    static task large_image(input int running);
      int tag;
      range_list_t ranges;
      longint unsigned length;
      longint unsigned beats;
      ranges.push_back(span(UNIT_ACCUMULATOR, 24'h000000, 24'h800020));
      ranges.push_back(span(UNIT_SCRATCHPAD, 24'h000040, 24'h800060));
      length = image_length(ranges);
      beats = length / WORD_BYTES;
      answer_timeout = 400000;
      watchdog_ns = $realtime + 2 * beats * core_period + 40000.0;

      setup_slot(1, layout(9), BASE_E, 15);
      tenant_works(running);
      swap(running, 1, 1, 1);
      write_row(1, 6, descriptor_row(BASE_E, ranges.size()), tag);
      write_row(1, 8, ranges_row(ranges, 8), tag);
      expect_done(tag);
      slot_ranges[1] = ranges;
      tenant_works(1);

      // SAVE
      swap(1, 1, 1, 0);
      if (write_beats != beats)
        fail("large_image", {"an image is every byte of its live ranges: ",
                             $sformatf("the save of %0d bytes moved %0d W beats, expected %0d", length, write_beats,
                                       beats)});
      if (slot_length[1] != length)
        fail("bench", $sformatf("the model saved %0d bytes of %0d", slot_length[1], length));
      read_row(1, 7, crc_row(slot_crc[1], length), tag);
      awaited[$].what = "CTX_READ of row 7 after a save past 16 MB (length in bits [57:32], CRC in [31:0])";
      expect_done(tag);

      // RESTORE
      // The last word of each range is changed first, so only a restore of the whole image brings it back.
      foreach (ranges[i]) begin
        longint unsigned key = unit_key(ranges[i].unit, ranges[i].start + ranges[i].length - 1);
        unit_words[key] = ~unit_read(key);
      end
      swap(1, 1, 0, 1);
      if (read_beats != beats)
        fail("large_image", {"an image is every byte of its live ranges: ",
                             $sformatf("the restore of %0d bytes moved %0d R beats, expected %0d", length, read_beats,
                                       beats)});
      answer_timeout = 8000;
    endtask

    static task test_ready_random();
      axi_ready_percent = 55;
      axi_response_gap_percent = 20;
      snp_ready_percent = 60;
      snp_response_gap_percent = 20;
      rx_gap_percent = 20;
      begin_run();
      setup_slot(1, layout(6), BASE_A, 21);
      setup_slot(2, layout(7), BASE_B, 22);
      swap(1, 1, 0, 1);
      tenant_works(1);
      swap(1, 2, 1, 1, 0, 1, 100000);
      check_slot_rows(1);

      // FOUR-WAY CUTS
      setup_slot(3, layout(13), BASE_C, 23);
      swap(2, 3, 0, 1);
      tenant_works(3);
      swap(3, 3, 1, 0);
      check_slot_rows(3);
      swap(3, 3, 0, 1);
      query_now();

      // SHORT AND EMPTY IMAGES
      setup_slot(4, layout(14), BASE_D, 24);
      setup_slot(5, layout(15), BASE_C + 40'h10000, 25);
      tenant_works(3);
      swap(3, 4, 1, 1);
      tenant_works(4);
      swap(4, 4, 1, 0);
      check_slot_rows(4);
      swap(4, 5, 0, 1);
      swap(5, 5, 1, 0);
      check_all_rows(5);
      query_now();
    endtask

    static task test_reorder();
      axi_reorder = 1;
      axi_latency_spread = 24;
      begin_run();
      setup_slot(3, layout(0), BASE_A, 31);
      setup_slot(9, layout(1), BASE_B, 32);
      swap(3, 3, 0, 1);
      tenant_works(3);
      swap(3, 9, 1, 1, 0, 1, SWAP_CYCLES_LIMIT + 24);
    endtask

    static task test_unit_latency();
      snp_latency[UNIT_ACCUMULATOR] = 3;
      snp_latency[UNIT_SCRATCHPAD] = 2;
      snp_latency_spread = 2;
      probe_during_swap = 1;
      begin_run();
      setup_slot(10, layout(4), BASE_A, 41);
      setup_slot(11, layout(5), BASE_B, 42);
      swap(10, 10, 0, 1);
      tenant_works(10);
      swap(10, 11, 1, 1);
      check_slot_rows(10);
      tenant_works(11);
      swap(11, 11, 1, 0);
      check_slot_rows(11);
      query_now();
      swap(11, 10, 0, 1);
      query_now();
      if (probes_during_swap == 0)
        fail("bench", "no loop-counter request was made during a swap");
    endtask

    static task test_latency100();
      real rate;
      axi_read_latency = 100;
      begin_run();
      setup_slot(3, layout(0), BASE_A, 51);
      setup_slot(9, layout(1), BASE_B, 52);
      swap(3, 3, 0, 1);
      tenant_works(3);
      swap(3, 9, 1, 1, 0, 1, SWAP_CYCLES_LIMIT + 92);
      rate = (last_read_beat_time - first_read_beat_time) / core_period + 1.0;
      $display("INFO read beats %0d over %0.0f cycles", read_beats, rate);
      if (rate > read_beats * 1.03 + 16)
        fail("throughput", $sformatf("%0d read beats took %0.0f cycles at 100 cycles of read latency", read_beats, rate));
    endtask

    // Core reset with a write burst half sent and reads, write responses and snapshot reads outstanding.
    static task test_core_reset();
      swap_t s;
      int tag;
      int waited = 0;
      begin_run();
      setup_slot(3, layout(6), BASE_A, 61);
      setup_slot(9, layout(7), BASE_B, 62);
      setup_slot(12, layout(10), BASE_C, 63);
      setup_slot(0, layout(9), BASE_D, 60);
      swap(3, 3, 0, 1);
      tenant_works(3);
      s.out_slot = 3;
      s.in_slot = 9;
      s.save = 1;
      s.restore = 1;
      s.hold = 0;
      start_swap(s);
      while (!(w_beat_in_burst >= 2 && w_bursts_done > b_received && r_beats_open > 0)) begin
        @(core_edge);
        waited++;
        if (waited > 20000)
          stop_run("the swap never had a write burst half sent with reads and responses outstanding");
      end
      note($sformatf("core reset with %0d W beats of a burst sent, %0d B and %0d R beats outstanding", w_beat_in_burst,
                     w_bursts_done - b_received, r_beats_open));
      stale_response_after_reset = 1;
      probe_counter_after_reset = 1;
      // The drain acknowledges outlast the reset, so the first drain after it must wait for each one to fall.
      drain_ack_fall_delay = 150;
      core_reset_link_drained(60, 0.61);
      drain_ack_fall_delay = 0;
      stale_response_after_reset = 0;

      // New swap at once: slot 12 made valid again and restored.
      write_row(12, 7, crc_row(slot_crc[12], slot_length[12]), tag);
      slot_valid[12] = 1;
      s.out_slot = 12;
      s.in_slot = 12;
      s.save = 0;
      s.restore = 1;
      s.hold = 0;
      fetch_expected = 0;
      start_swap(s, 1, (16'h1 << ST_BUSY) | (16'h1 << ST_BAD_SLOT));
      finish_swap(s);
      if (!tenant_valid) begin
        note($sformatf("the first PREEMPT after the core reset did not run (%s); restoring again",
                       answers.exists(s.tag) ? $sformatf("code %0d", answers[s.tag].word[0][51:48]) : "dropped"));
        write_row(12, 7, crc_row(slot_crc[12], slot_length[12]), tag);
        slot_valid[12] = 1;
        wait_freeze(1);
        swap(12, 12, 0, 1);
      end else begin
        wait_fetch();
      end
      tenant_works(12);
      setup_slot(3, layout(6), BASE_A, 64);
      swap(12, 3, 1, 1);
      check_slot_rows(12);

      // Second core reset, idle: resume and saves refused until a restore-only swap. A loop-counter request in
      // every cycle up to the reset finds the cycle whose response would fall due after the port closes.
      counter_every_cycle = 1;
      repeat (10) @(core_edge);
      core_reset(16, 0.23);
      counter_every_cycle = 0;
      wait_freeze(1);
      simple_command(OP_RESUME, 0, 16'h1 << ST_REFUSED, "RESUME after core reset", tag);
      begin
        swap_t refused;
        refused.out_slot = 3;
        refused.in_slot = 12;
        refused.save = 1;
        refused.restore = 1;
        refused.hold = 0;
        start_swap(refused);
        finish_swap(refused);
      end
      query_now();
      write_row(12, 7, crc_row(slot_crc[12], slot_length[12]), tag);
      slot_valid[12] = 1;
      swap(12, 12, 0, 1, 1);
      query_now();
      release_slot = 12;
      simple_command(OP_RESUME, 0, 16'h1 << ST_OK, "RESUME after a held restore", tag);
      expect_done(tag);
      wait_freeze(0);
      frozen = 0;
      repeat (2) @(core_edge);
      wait_fetch();
      query_now();
    endtask

    // Link resets and core resets against a full response FIFO, withheld credits and cut packets.
    static task test_link_reset();
      int tag;
      int tags[$];
      int waited;
      swap_t s;
      begin_run();
      write_row(20, 0, 128'h1111_2222_3333_4444_5555_6666_7777_8888, tag);
      write_row(21, 0, 128'hAAAA_BBBB_CCCC_DDDD_EEEE_FFFF_0000_1111, tag);
      expect_done(tag);

      // MGMT RESET INSIDE A COMMAND
      tx_credit_hold = 1;
      for (int i = 0; i < 10; i++)
        query(0, 0, tag);
      repeat (60) @(mgmt_edge);
      begin
        logic [63:0] words[$];
        int sent = flits_sent;
        words.push_back(command_header(OP_CTX_WRITE, 8'h0, 5'd20, 5'd0, 3'b000));
        words.push_back(64'hDEAD_0000_0000_0001);
        words.push_back(64'hDEAD_0000_0000_0002);
        send_packet(words, 0);
        send_queue[$ - 1].gap = 12;
        waited = 0;
        while (flits_sent == sent && waited < 2000) begin
          @(mgmt_edge);
          waited++;
        end
        if (flits_sent == sent)
          note("the partner never had a credit for the cut command");
      end
      mgmt_reset(8);
      tx_credit_hold = 0;
      read_row(20, 0, 128'h1111_2222_3333_4444_5555_6666_7777_8888, tag);
      write_row(20, 0, 128'h0123_4567_89AB_CDEF_0011_2233_4455_6677, tag);
      read_row(20, 0, 128'h0123_4567_89AB_CDEF_0011_2233_4455_6677, tag);
      expect_done(tag);
      wait_partner_credits(200);

      // CORE RESET INSIDE A COMMAND
      tx_credit_hold = 1;
      for (int i = 0; i < 10; i++)
        query(0, 0, tag);
      repeat (60) @(mgmt_edge);
      begin
        logic [63:0] words[$];
        int sent = flits_sent;
        words.push_back(command_header(OP_CTX_WRITE, 8'h0, 5'd21, 5'd0, 3'b000));
        words.push_back(64'hBAD0_0000_0000_0001);
        words.push_back(64'hBAD0_0000_0000_0002);
        send_packet(words, 0);
        send_queue[$ - 1].gap = 6;
        waited = 0;
        while (flits_sent == sent && waited < 2000) begin
          @(mgmt_edge);
          waited++;
        end
      end
      fork
        core_reset(40, 0.52);
      join_none
      repeat (3) @(mgmt_edge);
      query(0, 1, tag);
      repeat (30) @(mgmt_edge);
      tx_credit_hold = 0;
      wait_freeze(1);
      repeat (20) @(core_edge);
      query_now();
      read_row(21, 0, 128'hAAAA_BBBB_CCCC_DDDD_EEEE_FFFF_0000_1111, tag);
      expect_done(tag);
      wait_partner_credits(400);

      // MGMT RESETS AROUND A COMPLETION STATUS
      setup_slot(13, layout(8), BASE_A, 71);
      setup_slot(14, layout(9), BASE_B, 72);
      swap(13, 13, 0, 1);
      for (int trial = 0; trial < 6; trial++)
        swap_across_mgmt_reset(trial % 2 == 0 ? 13 : 14, trial % 2 == 0 ? 14 : 13, trial == 0 ? 40 : 2 * trial - 2,
                               6, 0.17 * trial, trial == 0);
      note($sformatf("%0d status packets were cut by link resets", packets_cut));

      // CORE RESETS WHILE A STATUS LEAVES
      for (int trial = 0; trial < 3; trial++) begin
        query(0, 0, tag);
        repeat (trial + 4) @(mgmt_edge);
        core_reset(12, 0.3 * trial + 0.1);
        wait_freeze(1);
        query_now();
      end
      wait_partner_credits(200);

      // FIRST CYCLE AFTER A MGMT RESET
      mgmt_reset(5, 0.66, 1);
      expect_done(release_query_tag);
      wait_partner_credits(200);

      credits_after_mgmt_reset();
      link_flag_across_core_reset();

      // COMPLETION STATUS AGAINST A MGMT RESET
      // The reset falls in the middle of a clk_mgmt cycle, swept over the first cycles after the release.
      setup_slot(1, layout(10), BASE_C, 73);
      setup_slot(2, layout(11), BASE_D, 74);
      wait_freeze(1);
      swap(1, 1, 0, 1);
      for (int trial = 0; trial < 9; trial++)
        swap_across_mgmt_reset(trial % 2 == 0 ? 1 : 2, trial % 2 == 0 ? 2 : 1, trial == 0 ? 5 : 2 * trial - 2,
                               9 + trial % 3, 0.5, 0);
    endtask

    // A completion status is confirmed only by the credits of its flits, so one cut by a mgmt reset comes again,
    // with LINK_RST, ahead of the answer to the QUERY that the partner sends once it holds its 8 credits.
    static task swap_across_mgmt_reset(input int from, input int to, input int offset, input int cycles,
                                       input real phase, input bit hold_credits);
      swap_t s;
      int tag;
      packet_t answer;
      bit got;
      bit in_time;
      logic [63:0] words[$];
      expect_t e;
      tenant_works(from);
      s.out_slot = from;
      s.in_slot = to;
      s.save = 1;
      s.restore = 1;
      s.hold = 0;
      s.write_error = 0;
      s.read_error = 0;
      refresh_crc_row(to);
      if (hold_credits) begin
        tx_credit_hold = 1;
        for (int i = 0; i < LINK_CREDITS / 2; i++)
          query(0, 0, tag);
      end
      start_swap(s);
      wait_freeze(1);
      wait_freeze(0);
      repeat (offset) @(core_edge);
      mgmt_reset(cycles, phase);
      make_mandatory(s.tag);
      tx_credit_hold = 0;
      wait_partner_credits(200);
      e = expectation("QUERY after a mgmt reset that followed a release", ST_OK);
      e.check_state = 1;
      e.frozen = 0;
      e.tenant = 1;
      e.check_slot = 1;
      e.slot = to;
      words.push_back(command_header(OP_QUERY, 8'h0, 5'd0, 5'd0, 3'b000));
      command(words, e, tag);
      wait_answer(tag, answer, got);
      // An associative read of a missing tag would create it, so only a tag that exists is read.
      in_time = answers.exists(s.tag);
      if (in_time)
        in_time = answers[s.tag].mgmt_cycle <= answer.mgmt_cycle;
      if (!in_time) begin
        string rule = {"a completion status not confirmed sent at a mgmt reset is sent again ahead of the answer ",
                       "to any later command"};
        fail("link_reset", {rule, $sformatf(": no SWAP_DONE of PREEMPT %0d->%0d before the QUERY's answer", from, to),
                            $sformatf(", mgmt reset %0d core cycles after the release, low %0d clk_mgmt cycles", offset,
                                      cycles)});
        if (!answers.exists(s.tag)) begin
          packet_t assumed;
          make_optional(s.tag);
          assumed.word[0] = status_header(s.tag, s.code, 0, 0, to, 0, 1);
          assumed.word[1] = '0;
          settle_swap(s, assumed);
          wait_fetch();
          return;
        end
      end
      finish_swap(s);
      wait_fetch();
    endtask

    // The 8 rx credits after a mgmt reset come in the 8 cycles that follow the 8th clk_mgmt edge after the pin
    // rises, whatever flits the partner sends meanwhile. A QUERY waits over the reset and leaves once the
    // partner holds a given number of credits, from 1 to 8.
    static task credits_after_mgmt_reset();
      for (int wait_for = 1; wait_for <= LINK_CREDITS; wait_for++) begin
        int sent;
        send_after_credits = wait_for;
        mgmt_reset(9, 0.5, 1);
        sent = flits_sent;
        repeat (24) @(mgmt_edge);
        if (flits_sent == sent)
          fail("bench", "no command followed the credits after the mgmt reset");
        foreach (rx_credit_edges[i])
          if (rx_credit_edges[i] != 9 + i) begin
            string rule = {"the 8 rx credits after a mgmt reset are granted in 8 consecutive cycles, the first in ",
                           "the cycle after the 8th clk_mgmt edge after the pin rises"};
            fail("mgmt_rx", {rule, $sformatf(": with a flit sent at the partner's credit %0d, ", wait_for),
                             $sformatf("credit %0d came at edge %0d, expected %0d (credits at edges %p)", i + 1,
                                       rx_credit_edges[i], 9 + i, rx_credit_edges)});
            break;
          end
        if (rx_credit_edges.size() != LINK_CREDITS)
          fail("mgmt_rx", $sformatf("%0d rx credits in the 24 cycles after a mgmt reset, expected %0d",
                                    rx_credit_edges.size(), LINK_CREDITS));
        expect_done(release_query_tag);
      end
    endtask

    // LINK_RST waits for the first status after a mgmt reset, whatever core reset comes before that status.
    static task link_flag_across_core_reset();
      int tag;
      packet_t packet;
      bit got;
      for (int order = 0; order < 2; order++) begin
        if (order == 0) begin
          mgmt_reset(9, 0.5);
          wait_partner_credits(200);
          core_reset(24, 0.5);
        end else begin
          core_reset(24, 0.5);
          mgmt_reset(9, 0.5);
          wait_partner_credits(200);
        end
        wait_freeze(1);
        query(1, 0, tag);
        wait_answer(tag, packet, got);
        if (got && !(packet.word[0][47] && packet.word[0][46])) begin
          string rule = {"LINK_RST is set in the first status after a mgmt reset, CORE_RST in the first after a ",
                         "core reset"};
          fail("link_reset", {rule, $sformatf(": with the %s reset first and no status between, ",
                                              order == 0 ? "mgmt" : "core"),
                              $sformatf("the QUERY answered core_rst %0d link_rst %0d", packet.word[0][47],
                                        packet.word[0][46])});
        end
      end
    endtask

    static task test_control();
      int tag;
      swap_t s;
      probe_unit3 = 1;
      begin_run();
      setup_slot(1, layout(10), BASE_A, 81);
      setup_slot(2, layout(11), BASE_B, 82);
      setup_slot(5, layout(9), BASE_C, 83, 1);
      setup_slot(6, layout(8), BASE_D, 84);
      setup_slot(0, layout(9), BASE_D + 40'h10000, 80);

      // REFUSALS WITH NO TENANT
      simple_command(OP_RESUME, 0, 16'h1 << ST_REFUSED, "RESUME with no tenant", tag);
      begin
        swap_t refused;
        refused.out_slot = 1;
        refused.in_slot = 2;
        refused.save = 1;
        refused.restore = 1;
        refused.hold = 0;
        start_swap(refused);
        finish_swap(refused);
        refused.in_slot = 30;
        refused.save = 0;
        start_swap(refused);
        finish_swap(refused);
      end

      // HELD RESTORE AND RESUME
      swap(1, 1, 0, 1, 1);
      query_now();
      begin
        swap_t refused;
        refused.out_slot = 1;
        refused.in_slot = 2;
        refused.save = 1;
        refused.restore = 1;
        refused.hold = 0;
        start_swap(refused);
        finish_swap(refused);
      end
      release_slot = 1;
      simple_command(OP_RESUME, 0, 16'h1 << ST_OK, "RESUME of a held tenant", tag);
      expect_done(tag);
      wait_freeze(0);
      frozen = 0;
      repeat (2) @(core_edge);
      wait_fetch();
      simple_command(OP_RESUME, 0, 16'h1 << ST_REFUSED, "RESUME while running", tag);
      begin
        swap_t refused;
        refused.out_slot = 1;
        refused.in_slot = 1;
        refused.save = 1;
        refused.restore = 1;
        refused.hold = 0;
        start_swap(refused);
        finish_swap(refused);
        refused.in_slot = 2;
        refused.save = 0;
        refused.restore = 0;
        start_swap(refused);
        finish_swap(refused);
      end
      query_now();

      // COMMANDS DURING A SWAP
      // Write responses are held back, so the swap outlasts the commands sent during it.
      tenant_works(1);
      s.out_slot = 1;
      s.in_slot = 2;
      s.save = 1;
      s.restore = 1;
      s.hold = 0;
      axi_write_response_base = 900;
      start_swap(s);
      simple_command(OP_CLEAR, 2, 16'h1 << ST_BUSY, "CLEAR of the incoming slot during the swap", tag);
      simple_command(OP_CLEAR, 1, 16'h1 << ST_BUSY, "CLEAR of the outgoing slot during the swap", tag);
      // Rows written with their own contents, so a wrong OK leaves the slots intact.
      write_row(1, 0, loop_row(slot_loop[1], 0), tag);
      awaited[$].codes = 16'h1 << ST_BUSY;
      write_row(2, 9, ranges_row(slot_ranges[2], 9), tag);
      awaited[$].codes = 16'h1 << ST_BUSY;
      begin
        logic [63:0] words[$];
        expect_t e = expectation("PREEMPT during a swap", ST_BUSY);
        words.push_back(preempt_header(8'h0, 2, 6, 1, 1, 0));
        command(words, e, tag);
      end
      read_row(2, 8, ranges_row(slot_ranges[2], 8), tag);
      simple_command(OP_QUERY, 0, 16'h1 << ST_OK, "QUERY during the swap", tag);
      simple_command(OP_CLEAR, 6, 16'h1 << ST_OK, "CLEAR of an idle slot during the swap", tag);
      slot_valid[6] = 0;
      forget_semaphores(6);

      // Tenant valid is cleared when a PREEMPT is accepted, so statuses handled while the streams run show it low.
      wait_freeze(1);
      query(1, 0, tag);
      awaited[$].what = "QUERY while the streams run (tenant valid is cleared when a PREEMPT is accepted)";
      awaited[$].frozen = 1;
      awaited[$].tenant = 0;
      awaited[$].check_slot = 1;
      awaited[$].slot = 1;
      simple_command(OP_RESUME, 0, 16'h1 << ST_REFUSED, "RESUME during the swap (fields at its handling)", tag);
      awaited[$].code = ST_REFUSED;
      awaited[$].check_state = 1;
      awaited[$].frozen = 1;
      awaited[$].tenant = 0;
      awaited[$].check_slot = 1;
      awaited[$].slot = 1;
      finish_swap(s);
      axi_write_response_base = 0;
      wait_fetch();
      expect_done(tag);
      query_now();
      check_slot_rows(1);

      // BAD OPCODE AND BAD LENGTH
      simple_command(4'h7, 0, 16'h1 << ST_BAD_OPCODE, "opcode 7", tag);
      simple_command(4'h0, 0, 16'h1 << ST_BAD_OPCODE, "opcode 0", tag);
      begin
        logic [63:0] words[$];
        expect_t e = expectation("QUERY of two flits", ST_BAD_LENGTH);
        words.push_back(command_header(OP_QUERY, 8'h0, 5'd0, 5'd0, 3'b000));
        words.push_back(64'h0);
        command(words, e, tag);
        words.delete();
        e = expectation("CTX_WRITE of two flits", ST_BAD_LENGTH);
        words.push_back(command_header(OP_CTX_WRITE, 8'h0, 5'd2, 5'd0, 3'b000));
        words.push_back(64'h0);
        command(words, e, tag);
        words.delete();
        e = expectation("PREEMPT of three flits", ST_BAD_LENGTH);
        words.push_back(preempt_header(8'h0, 2, 1, 1, 1, 0));
        words.push_back(64'h0);
        words.push_back(64'h0);
        command(words, e, tag);

        // Packets past four flits are cut to four, answered once, and their other flits credited back.
        words.delete();
        e = expectation("CTX_WRITE of six flits", ST_BAD_LENGTH);
        words.push_back(command_header(OP_CTX_WRITE, 8'h0, 5'd2, 5'd0, 3'b000));
        for (int i = 1; i < 6; i++)
          words.push_back(64'hBAD0_0000_0000_0000 | i);
        command(words, e, tag);
        words.delete();
        e = expectation("QUERY of eleven flits", ST_BAD_LENGTH);
        words.push_back(command_header(OP_QUERY, 8'h0, 5'd0, 5'd0, 3'b000));
        for (int i = 1; i < 11; i++)
          words.push_back(64'h0);
        command(words, e, tag);
      end
      query_now();
      wait_partner_credits(200);
      check_slot_rows(2);

      // CRC MISMATCH
      tenant_works(2);
      swap(2, 5, 1, 1);
      repeat (200) @(core_edge);
      if (freeze_level !== 1'b1)
        fail("control", "freeze released after a CRC mismatch");
      query_now();
      simple_command(OP_RESUME, 0, 16'h1 << ST_REFUSED, "RESUME after a CRC mismatch", tag);
      begin
        swap_t refused;
        refused.out_slot = 2;
        refused.in_slot = 1;
        refused.save = 1;
        refused.restore = 1;
        refused.hold = 0;
        start_swap(refused);
        finish_swap(refused);
      end
      check_slot_rows(2);

      // RESTORE OF A SAVED SLOT, SEMAPHORES BACK
      refresh_crc_row(2);
      swap(2, 2, 0, 1);
      query_now();
      swap(2, 6, 0, 1);
      tenant_works(2);

      // SAVE ONLY
      swap(2, 2, 1, 0);
      query_now();
      check_slot_rows(2);
      refresh_crc_row(1);
      swap(2, 1, 0, 1);

      // CLEARED SLOT
      simple_command(OP_CLEAR, 2, 16'h1 << ST_OK, "CLEAR of slot 2", tag);
      expect_done(tag);
      slot_valid[2] = 0;
      forget_semaphores(2);
      swap(1, 2, 1, 1);
      query_now();

      // FIRST CYCLE AFTER EACH RESET
      stale_response_after_reset = 1;
      probe_counter_after_reset = 1;
      core_reset_link_drained(60, 0.81);
      stale_response_after_reset = 0;
      query(0, 0, tag);
      wait_freeze(1);
      query_now();
      mgmt_reset(6, 0.12, 1);
      expect_done(release_query_tag);
      write_row(1, 7, crc_row(slot_crc[1], slot_length[1]), tag);
      expect_done(tag);
      slot_valid[1] = 1;
      swap(1, 1, 0, 1);
      query_now();
      fields_at_handling();
    endtask

    static task wait_block_credits();
      int waited = 0;
      while (block_tx_credits != LINK_CREDITS) begin
        @(mgmt_edge);
        waited++;
        if (waited > 400)
          stop_run($sformatf("the block holds %0d tx credits, not %0d", block_tx_credits, LINK_CREDITS));
      end
    endtask

    // Every status shows the state when its command is handled, after the command's own effect, and a completion
    // the state at the end of its swap, however long the status then waits for tx credits.
    static task fields_at_handling();
      int tag;
      swap_t s;
      setup_slot(2, layout(11), BASE_B, 85);

      // More QUERYs than the block's 8 tx credits send and its response FIFO takes, then a swap that ends and
      // releases. The credits are withheld only once the block holds all 8.
      wait_block_credits();
      tx_credit_hold = 1;
      for (int i = 0; i < 10; i++) begin
        query(1, 0, tag);
        awaited[$].what = $sformatf("QUERY %0d handled before a PREEMPT, sent after it (fields at handling)", i + 1);
      end
      repeat (40) @(mgmt_edge);
      tenant_works(1);
      s.out_slot = 1;
      s.in_slot = 2;
      s.save = 1;
      s.restore = 1;
      s.hold = 0;
      s.write_error = 0;
      s.read_error = 0;
      start_swap(s);
      wait_freeze(1);
      wait_freeze(0);
      repeat (40) @(mgmt_edge);
      tx_credit_hold = 0;
      finish_swap(s);
      wait_fetch();

      // A held restore's completion waits behind statuses while a RESUME may release
      wait_block_credits();
      tx_credit_hold = 1;
      for (int i = 0; i < 8; i++) begin
        query(1, 0, tag);
        awaited[$].what = $sformatf("QUERY %0d handled before a held PREEMPT (fields at handling)", i + 1);
      end
      repeat (40) @(mgmt_edge);
      tenant_works(2);
      s.out_slot = 2;
      s.in_slot = 1;
      s.hold = 1;
      start_swap(s);
      awaited[$].what = "held PREEMPT 2->1 whose status waits past a RESUME (fields at the end of the swap)";
      wait_freeze(1);
      while (semaphore_writes == 0)
        @(core_edge);
      repeat (40) @(mgmt_edge);
      release_slot = 1;
      simple_command(OP_RESUME, 0, 16'h1 << ST_OK, "RESUME after a held restore (fields after its release)", tag);
      awaited[$].check_state = 1;
      awaited[$].frozen = 0;
      awaited[$].tenant = 1;
      awaited[$].check_slot = 1;
      awaited[$].slot = 1;
      for (int i = 0; i < 400 && freeze_level !== 1'b0; i++)
        @(core_edge);
      repeat (40) @(mgmt_edge);
      tx_credit_hold = 0;
      wait_freeze(0);
      finish_swap(s);
      frozen = 0;
      expect_done(tag);
      wait_fetch();
      query_now();
    endtask

    // The units did not run, so the saved loop state must equal the restored counters.
    static task check_restored_counters_saved(int slot, loop_state_t restored);
      for (int i = 0; i < 24; i++)
        if (slot_loop[slot][i] !== restored[i])
          fail("control", $sformatf("saved counter %0d of slot %0d is %h, restored %h", i, slot, slot_loop[slot][i],
                                    restored[i]));
    endtask

    // Two preempts back to back: the second waits for the restored counters.
    static task test_back_to_back();
      int tag;
      swap_t first;
      loop_state_t restored;
      counters_run = 0;
      begin_run();
      setup_slot(15, layout(10), BASE_A, 91);
      setup_slot(16, layout(11), BASE_B, 92);
      setup_slot(17, layout(8), BASE_C, 93);
      swap(15, 15, 0, 1);
      counter_fetch_delay = 400;
      counter_fetch_gap = 3;
      tenant_works(15);
      first.out_slot = 15;
      first.in_slot = 16;
      first.save = 1;
      first.restore = 1;
      first.hold = 0;
      start_swap(first);
      begin
        logic [63:0] words[$];
        expect_t e = expectation("PREEMPT queued behind a running swap", ST_BUSY);
        words.push_back(preempt_header(8'h0, 16, 17, 1, 1, 0));
        command(words, e, tag);
      end
      finish_swap(first);
      expect_done(tag);
      for (int i = 0; i < 3; i++) begin
        logic [63:0] words[$];
        expect_t e = expectation("PREEMPT before the counters were fetched", ST_BUSY);
        if (!fetch_expected)
          fail("control", "the units fetched before the bench could test the wait");
        words.push_back(preempt_header(8'h0, 16, 17, 1, 1, 0));
        command(words, e, tag);
        expect_done(tag);
        repeat (60) @(core_edge);
      end
      wait_fetch();
      counter_fetch_delay = 12;
      restored = slot_loop[16];
      swap(16, 17, 1, 1);
      check_restored_counters_saved(16, restored);
      check_slot_rows(16);
      query_now();
    endtask

    // Write and read responses with SLVERR, and an AXI error against a CRC mismatch.
    static task test_axi_error();
      int tag;
      begin_run();
      setup_slot(1, layout(10), BASE_A, 101);
      setup_slot(2, layout(11), BASE_B, 102);
      setup_slot(3, layout(12), BASE_C, 103);
      setup_slot(4, layout(9), BASE_D, 104, 1);
      check_all_rows(3);
      swap(1, 1, 0, 1);

      // READ RESPONSE ERRORS
      swap(2, 2, 0, 1, 0, 0, SWAP_CYCLES_LIMIT, 0, 9);
      query_now();
      swap(2, 2, 0, 1);
      tenant_works(2);
      swap(2, 3, 1, 1, 0, 0, SWAP_CYCLES_LIMIT, 0, 30);
      query_now();
      check_slot_rows(2);

      // AXI ERROR BEFORE A CRC MISMATCH
      swap(2, 4, 0, 1, 0, 0, SWAP_CYCLES_LIMIT, 0, 2);
      query_now();

      // RECOVERY
      refresh_crc_row(2);
      swap(2, 2, 0, 1);
      tenant_works(2);
      swap(2, 3, 1, 1);
      check_all_rows(2);

      // WRITE RESPONSE ERROR
      tenant_works(3);
      swap(3, 1, 1, 1, 0, 0, SWAP_CYCLES_LIMIT, 5, 0);
      query_now();
      simple_command(OP_RESUME, 0, 16'h1 << ST_REFUSED, "RESUME after a write error", tag);
      begin
        swap_t refused;
        refused.out_slot = 3;
        refused.in_slot = 3;
        refused.save = 0;
        refused.restore = 1;
        refused.hold = 0;
        start_swap(refused);
        finish_swap(refused);
      end
      read_row(3, 0, loop_row(slot_loop[3], 0), tag);
      expect_done(tag);
      query_now();
    endtask

    static task run(string name);
      case (name)
        "workload": test_workload();
        "ordering": test_ordering();
        "large_image": test_large_image();
        "ready_random": test_ready_random();
        "reorder": test_reorder();
        "unit_latency": test_unit_latency();
        "latency100": test_latency100();
        "core_reset": test_core_reset();
        "link_reset": test_link_reset();
        "control": test_control();
        "back_to_back": test_back_to_back();
        "axi_error": test_axi_error();
        default: fail("bench", $sformatf("unknown run %s", name));
      endcase
      repeat (50) @(mgmt_edge);
      foreach (awaited[i])
        if (!awaited[i].optional)
          fail("status", $sformatf("no status for tag %0d (%s)", awaited[i].tag, awaited[i].what));

      // Every run must have exercised both latency checks and both protocol checkers.
      if (freeze_latencies_checked == 0 || counter_responses_checked == 0)
        fail("bench", $sformatf("%0d freezes and %0d loop-counter responses timed", freeze_latencies_checked,
                                counter_responses_checked));
      if (axi_bursts_checked == 0 || snapshot_transfers_checked == 0)
        fail("bench", $sformatf("%0d AXI bursts and %0d snapshot transfers checked", axi_bursts_checked,
                                snapshot_transfers_checked));
      $display("INFO checked %0d freezes, %0d loop-counter responses, %0d AXI bursts, %0d snapshot transfers",
               freeze_latencies_checked, counter_responses_checked, axi_bursts_checked, snapshot_transfers_checked);
    endtask

  endclass

endpackage
