package tongs_model;

  // LIMITS
  localparam int NUM_ENGINES = 4;
  localparam int FREEZE_LIMIT_CYCLES = 4;
  localparam int LOOP_COUNTER_LIMIT_CYCLES = 5;
  localparam int SWAP_CYCLES_LIMIT = 1100;
  localparam int LINK_CREDITS = 8;
  localparam longint unsigned PAGE_BYTES = 4096;
  localparam longint unsigned BURST_BYTES = 256;
  localparam longint unsigned WORD_BYTES = 64;
  localparam int MAX_BURST_BEATS = 4;

  // UNIT CODES
  localparam int UNIT_ACCUMULATOR = 0;
  localparam int UNIT_SCRATCHPAD = 1;
  localparam int UNIT_SEMAPHORE = 2;

  // OPCODES AND STATUS CODES
  localparam logic [3:0] OP_CTX_WRITE = 4'h1;
  localparam logic [3:0] OP_CTX_READ = 4'h2;
  localparam logic [3:0] OP_PREEMPT = 4'h3;
  localparam logic [3:0] OP_RESUME = 4'h4;
  localparam logic [3:0] OP_CLEAR = 4'h5;
  localparam logic [3:0] OP_QUERY = 4'h6;
  localparam logic [3:0] OP_STATUS = 4'h8;

  localparam logic [3:0] ST_OK = 4'd0;
  localparam logic [3:0] ST_SWAP_DONE = 4'd1;
  localparam logic [3:0] ST_BUSY = 4'd2;
  localparam logic [3:0] ST_BAD_SLOT = 4'd3;
  localparam logic [3:0] ST_CRC_ERROR = 4'd4;
  localparam logic [3:0] ST_BAD_OPCODE = 4'd5;
  localparam logic [3:0] ST_BAD_LENGTH = 4'd6;
  localparam logic [3:0] ST_REFUSED = 4'd7;
  localparam logic [3:0] ST_AXI_ERROR = 4'd8;

  localparam logic [31:0] CRC_POLY = 32'hEDB88320;

  typedef struct {
    longint unsigned start;
    longint unsigned length;
    int unsigned unit;
  } range_t;

  typedef range_t range_list_t[$];
  typedef longint unsigned key_list_t[$];
  typedef logic [7:0] byte_list_t[$];
  typedef logic [63:0] mask_map_t[longint unsigned];
  typedef logic [511:0] word_map_t[longint unsigned];
  typedef logic [31:0] loop_state_t[24];

  // START CONTENTS
  function automatic logic [31:0] mix(longint unsigned value);
    longint unsigned x;
    x = value * 64'h9E3779B97F4A7C15 + 64'h632BE59BD9B4E019;
    x = x ^ (x >> 29);
    x = x * 64'hBF58476D1CE4E5B9;
    x = x ^ (x >> 32);
    return x[31:0];
  endfunction

  // Space 0 holds the snapshot units (key = unit, word), space 1 the AXI memory (key = byte address / 64).
  function automatic logic [511:0] initial_word(int space, longint unsigned key);
    logic [511:0] word;
    for (int i = 0; i < 16; i++)
      word[32*i +: 32] = mix((longint'(space) << 60) ^ (key << 4) ^ longint'(i));
    return word;
  endfunction

  function automatic logic [511:0] word_at(ref word_map_t words, input int space, input longint unsigned key);
    if (words.exists(key))
      return words[key];
    return initial_word(space, key);
  endfunction

  // IMAGE LAYOUT
  function automatic longint unsigned unit_key(int unsigned unit, longint unsigned byte_address);
    return (longint'(unit) << 18) | (byte_address >> 6);
  endfunction

  function automatic longint unsigned image_length(range_list_t ranges);
    longint unsigned total = 0;
    foreach (ranges[i])
      total += ranges[i].length;
    return total;
  endfunction

  function automatic void locate(input range_list_t ranges, input longint unsigned offset,
                                 output int unsigned unit, output longint unsigned address);
    longint unsigned first = 0;
    unit = 0;
    address = 0;
    foreach (ranges[i]) begin
      if (offset < first + ranges[i].length) begin
        unit = ranges[i].unit;
        address = ranges[i].start + (offset - first);
        return;
      end
      first += ranges[i].length;
    end
  endfunction

  // SEGMENTS
  function automatic longint unsigned round_page(longint unsigned bytes);
    return (bytes + PAGE_BYTES - 1) / PAGE_BYTES * PAGE_BYTES;
  endfunction

  function automatic longint unsigned cut_size(bit save, bit restore, longint unsigned save_length,
                                               longint unsigned restore_length);
    longint unsigned longest;
    if (save && restore) begin
      longest = save_length > restore_length ? save_length : restore_length;
      return round_page((longest + 1) / 2);
    end
    if (save)
      return round_page((save_length + 3) / 4);
    return round_page((restore_length + 3) / 4);
  endfunction

  function automatic void segment(input longint unsigned cut, input int k, input longint unsigned length,
                                  output longint unsigned low, output longint unsigned high);
    low = longint'(k) * cut;
    high = longint'(k + 1) * cut;
    if (low > length)
      low = length;
    if (high > length)
      high = length;
  endfunction

  // Save and restore together: engines 0 and 1 save, 2 and 3 restore. One direction alone uses all four.
  function automatic int save_segment(bit save, bit restore, int engine);
    if (!save)
      return -1;
    if (restore)
      return engine < 2 ? engine : -1;
    return engine;
  endfunction

  function automatic int restore_segment(bit save, bit restore, int engine);
    if (!restore)
      return -1;
    if (save)
      return engine >= 2 ? engine - 2 : -1;
    return engine;
  endfunction

  function automatic int segment_count(bit save, bit restore);
    return (save && restore) ? 2 : 4;
  endfunction

  // Words that cover the image offsets [low, high), in image order.
  function automatic key_list_t segment_keys(range_list_t ranges, longint unsigned low, longint unsigned high);
    key_list_t keys;
    longint unsigned first = 0;
    foreach (ranges[i]) begin
      longint unsigned piece_low = low > first ? low : first;
      longint unsigned piece_high = high < first + ranges[i].length ? high : first + ranges[i].length;
      if (piece_low < piece_high) begin
        longint unsigned start = ranges[i].start + (piece_low - first);
        longint unsigned stop = ranges[i].start + (piece_high - first) - 1;
        for (longint unsigned word = start >> 6; word <= stop >> 6; word++) begin
          longint unsigned key = unit_key(ranges[i].unit, word << 6);
          if (keys.size() == 0 || keys[$] != key)
            keys.push_back(key);
        end
      end
      first += ranges[i].length;
    end
    return keys;
  endfunction

  // Bytes [low, high) of the word that holds them, as a strobe mask
  function automatic logic [63:0] byte_mask(longint unsigned low, longint unsigned high);
    logic [63:0] mask = '0;
    for (longint unsigned b = low; b < high; b++)
      mask[b[5:0]] = 1'b1;
    return mask;
  endfunction

  // Marks the bytes [low, high) in masks keyed by word, a word at a time.
  function automatic void mark_bytes(input longint unsigned key_base, input longint unsigned low,
                                     input longint unsigned high, ref mask_map_t masks);
    longint unsigned address = low;
    while (address < high) begin
      longint unsigned word_end = ((address >> 6) + 1) << 6;
      longint unsigned stop = high < word_end ? high : word_end;
      longint unsigned key = key_base | (address >> 6);
      if (!masks.exists(key))
        masks[key] = '0;
      masks[key] = masks[key] | byte_mask(address - ((address >> 6) << 6), stop - ((address >> 6) << 6));
      address = stop;
    end
  endfunction

  function automatic void segment_masks(input range_list_t ranges, input longint unsigned low,
                                        input longint unsigned high, ref mask_map_t masks);
    longint unsigned first = 0;
    foreach (ranges[i]) begin
      longint unsigned piece_low = low > first ? low : first;
      longint unsigned piece_high = high < first + ranges[i].length ? high : first + ranges[i].length;
      if (piece_low < piece_high)
        mark_bytes(longint'(ranges[i].unit) << 18, ranges[i].start + (piece_low - first),
                   ranges[i].start + (piece_high - first), masks);
      first += ranges[i].length;
    end
  endfunction

  function automatic void memory_masks(input longint unsigned base, input longint unsigned low,
                                       input longint unsigned high, ref mask_map_t masks);
    if (low < high)
      mark_bytes(0, base + low, base + high, masks);
  endfunction

  // IMAGE CONTENTS
  function automatic byte_list_t gather_image(input range_list_t ranges, ref word_map_t units);
    byte_list_t image;
    foreach (ranges[i]) begin
      longint unsigned cached_key = '1;
      logic [511:0] word;
      for (longint unsigned address = ranges[i].start; address < ranges[i].start + ranges[i].length; address++) begin
        longint unsigned key = unit_key(ranges[i].unit, address);
        if (key != cached_key) begin
          word = word_at(units, 0, key);
          cached_key = key;
        end
        image.push_back(word[8*address[5:0] +: 8]);
      end
    end
    return image;
  endfunction

  function automatic void scatter_image(input range_list_t ranges, input byte_list_t image, ref word_map_t units);
    longint unsigned offset = 0;
    foreach (ranges[i]) begin
      longint unsigned address = ranges[i].start;
      while (address < ranges[i].start + ranges[i].length) begin
        longint unsigned key = unit_key(ranges[i].unit, address);
        logic [511:0] word = word_at(units, 0, key);
        do begin
          word[8*address[5:0] +: 8] = image[offset];
          offset++;
          address++;
        end while (address < ranges[i].start + ranges[i].length && address[5:0] != 0);
        units[key] = word;
      end
    end
  endfunction

  function automatic byte_list_t read_memory(input longint unsigned base, input longint unsigned length,
                                             ref word_map_t memory);
    byte_list_t image;
    logic [511:0] word;
    for (longint unsigned address = base; address < base + length; address++) begin
      if (address == base || address[5:0] == 0)
        word = word_at(memory, 1, address >> 6);
      image.push_back(word[8*address[5:0] +: 8]);
    end
    return image;
  endfunction

  function automatic void write_memory(input longint unsigned base, input byte_list_t image, ref word_map_t memory);
    longint unsigned i = 0;
    while (i < image.size()) begin
      longint unsigned address = base + i;
      logic [511:0] word = word_at(memory, 1, address >> 6);
      do begin
        word[8*address[5:0] +: 8] = image[i];
        i++;
        address++;
      end while (i < image.size() && address[5:0] != 0);
      memory[(address - 1) >> 6] = word;
    end
  endfunction

  // Expected state after a swap: the outgoing image lands at its base, the incoming image in its ranges.
  function automatic void apply_swap(input bit save, input bit restore, input bit crc_ok,
                                     input range_list_t out_ranges, input longint unsigned out_base,
                                     input range_list_t in_ranges, input longint unsigned in_base,
                                     ref word_map_t units, ref word_map_t memory);
    byte_list_t outgoing;
    byte_list_t incoming;
    if (save)
      outgoing = gather_image(out_ranges, units);
    if (restore)
      incoming = read_memory(in_base, image_length(in_ranges), memory);
    if (save)
      write_memory(out_base, outgoing, memory);
    if (restore)
      scatter_image(in_ranges, incoming, units);
  endfunction

  // CRC-32
  function automatic logic [31:0] crc_step(logic [31:0] state, logic [7:0] data);
    state = state ^ {24'h0, data};
    for (int b = 0; b < 8; b++)
      state = state[0] ? (state >> 1) ^ CRC_POLY : state >> 1;
    return state;
  endfunction

  // Byte table of crc_step, so that images of many megabytes take one lookup a byte
  logic [31:0] crc_table[256];
  bit crc_table_ready = '0;

  function automatic void fill_crc_table();
    for (int b = 0; b < 256; b++)
      crc_table[b] = crc_step(32'h0, b[7:0]);
    crc_table_ready = 1;
  endfunction

  function automatic logic [31:0] crc32(byte_list_t bytes);
    logic [31:0] state = 32'hFFFFFFFF;
    if (!crc_table_ready)
      fill_crc_table();
    foreach (bytes[i])
      state = (state >> 8) ^ crc_table[state[7:0] ^ bytes[i]];
    return ~state;
  endfunction

  function automatic logic [31:0] crc32_raw(byte_list_t bytes, longint unsigned low,
                                            longint unsigned high);
    logic [31:0] state = '0;
    if (!crc_table_ready)
      fill_crc_table();
    for (longint unsigned i = low; i < high; i++)
      state = (state >> 8) ^ crc_table[state[7:0] ^ bytes[i]];
    return state;
  endfunction

  // Polynomials in reflected order: bit 31 is x^0.
  function automatic logic [31:0] multiply_mod(logic [31:0] a, logic [31:0] b);
    logic [31:0] product = '0;
    for (int i = 31; i >= 0; i--) begin
      if (a[i])
        product = product ^ b;
      b = b[0] ? (b >> 1) ^ CRC_POLY : b >> 1;
    end
    return product;
  endfunction

  function automatic logic [31:0] x_power_bytes(longint unsigned length);
    logic [31:0] result = 32'h80000000;
    logic [31:0] square = 32'h00800000;
    while (length != 0) begin
      if (length[0])
        result = multiply_mod(result, square);
      square = multiply_mod(square, square);
      length = length >> 1;
    end
    return result;
  endfunction

  function automatic logic [31:0] fold_segments(logic [31:0] raw[$], longint unsigned lengths[$]);
    logic [31:0] folded = 32'hFFFFFFFF;
    foreach (raw[k])
      folded = multiply_mod(folded, x_power_bytes(lengths[k])) ^ raw[k];
    return ~folded;
  endfunction

  function automatic logic [31:0] segmented_crc(byte_list_t image, longint unsigned cut, int segments);
    logic [31:0] raw[$];
    longint unsigned lengths[$];
    for (int k = 0; k < segments; k++) begin
      longint unsigned low;
      longint unsigned high;
      segment(cut, k, image.size(), low, high);
      raw.push_back(crc32_raw(image, low, high));
      lengths.push_back(high - low);
    end
    return fold_segments(raw, lengths);
  endfunction

  // ORDERING RULE
  function automatic bit restore_write_allowed(longint unsigned key, bit save_running,
                                               longint unsigned lowest_unread, longint unsigned last_key);
    return !save_running || key < lowest_unread || key > last_key;
  endfunction

  // LATENCY LIMITS
  function automatic bit freeze_in_time(int cycles_after_ack);
    return cycles_after_ack <= FREEZE_LIMIT_CYCLES;
  endfunction

  function automatic bit loop_counter_in_time(int cycles_after_request);
    return cycles_after_request >= 1 && cycles_after_request <= LOOP_COUNTER_LIMIT_CYCLES;
  endfunction

  // COMMAND OUTCOMES
  function automatic logic [3:0] preempt_outcome(bit swap_running, bit counters_pending, bit save, bit restore,
                                                 bit tenant_valid, bit frozen, bit same_slot, bit in_slot_valid,
                                                 bit crc_matches);
    if (swap_running || counters_pending)
      return ST_BUSY;
    if (!save && !restore)
      return ST_REFUSED;
    if (restore && !in_slot_valid)
      return ST_BAD_SLOT;
    if (save && (!tenant_valid || frozen))
      return ST_REFUSED;
    if (save && restore && same_slot)
      return ST_REFUSED;
    if (restore && !crc_matches)
      return ST_CRC_ERROR;
    return ST_SWAP_DONE;
  endfunction

  function automatic logic [3:0] resume_outcome(bit frozen, bit tenant_valid);
    return (frozen && tenant_valid) ? ST_OK : ST_REFUSED;
  endfunction

  function automatic logic [3:0] slot_command_outcome(bit slot_in_running_swap);
    return slot_in_running_swap ? ST_BUSY : ST_OK;
  endfunction

  // STATUS PACKETS
  function automatic logic [63:0] status_header(logic [7:0] tag, logic [3:0] code, bit core_reset, bit link_reset,
                                                logic [4:0] slot, bit frozen, bit tenant_valid);
    logic [63:0] header = '0;
    header[63:60] = OP_STATUS;
    header[59:52] = tag;
    header[51:48] = code;
    header[47] = core_reset;
    header[46] = link_reset;
    header[45:41] = slot;
    header[40] = frozen;
    header[39] = tenant_valid;
    return header;
  endfunction

  function automatic logic [63:0] status_crc_flit(logic [31:0] crc);
    return {32'h0, crc};
  endfunction

  function automatic int status_flits(logic [3:0] opcode);
    return opcode == OP_CTX_READ ? 3 : 2;
  endfunction

  // COMMAND PACKETS
  function automatic logic [63:0] command_header(logic [3:0] opcode, logic [7:0] tag, logic [4:0] slot_a,
                                                 logic [4:0] slot_b, logic [2:0] flags);
    logic [63:0] header = '0;
    header[63:60] = opcode;
    header[59:52] = tag;
    header[51:47] = slot_a;
    header[46:42] = slot_b;
    header[41:39] = flags;
    return header;
  endfunction

  function automatic logic [63:0] preempt_header(logic [7:0] tag, logic [4:0] out_slot, logic [4:0] in_slot,
                                                 bit save, bit restore, bit hold);
    return command_header(OP_PREEMPT, tag, out_slot, in_slot, {save, restore, hold});
  endfunction

  // CONTEXT TABLE ROWS
  function automatic logic [127:0] loop_row(loop_state_t counters, int row);
    logic [127:0] bits;
    for (int j = 0; j < 4; j++)
      bits[32*j +: 32] = counters[(row / 2) * 8 + (row % 2) * 4 + j];
    return bits;
  endfunction

  function automatic logic [31:0] loop_word(loop_state_t counters, int unit, int index);
    if (unit > 2)
      return '0;
    return counters[unit * 8 + index];
  endfunction

  function automatic logic [127:0] descriptor_row(longint unsigned base, int count);
    logic [127:0] bits = '0;
    bits[27:0] = base[39:12];
    bits[32:28] = count[4:0];
    return bits;
  endfunction

  function automatic logic [127:0] crc_row(logic [31:0] crc, longint unsigned length);
    logic [127:0] bits = '0;
    bits[31:0] = crc;
    bits[57:32] = length[25:0];
    return bits;
  endfunction

  function automatic logic [127:0] ranges_row(range_list_t ranges, int row);
    logic [127:0] bits = '0;
    for (int half = 0; half < 2; half++) begin
      int j = 2 * (row - 8) + half;
      if (j < ranges.size()) begin
        bits[64*half +: 24] = ranges[j].start[23:0];
        bits[64*half + 24 +: 24] = ranges[j].length[23:0];
        bits[64*half + 48 +: 2] = ranges[j].unit[1:0];
      end
    end
    return bits;
  endfunction

  // SELF TEST
  function automatic bit self_test();
    byte_list_t text;
    string digits = "123456789";
    bit good = 1;
    for (int i = 0; i < digits.len(); i++)
      text.push_back(digits[i]);
    if (crc32(text) != 32'hCBF43926)
      good = 0;
    for (int i = 0; i < 9000; i++)
      text.push_back(mix(i) ^ 8'h5A);
    if (segmented_crc(text, 4096, 4) != crc32(text))
      good = 0;
    if (segmented_crc(text, 8192, 2) != crc32(text))
      good = 0;
    return good;
  endfunction

endpackage
