// Stream engine: moves one image segment between the snapshot side and AXI through its staging buffer.
module stream_engine #(
  parameter int NUM_ENGINES = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  // SEGMENT
  input  logic                          seg_start,
  input  logic                          seg_save,
  input  logic [27:0]                   seg_base,
  input  logic [25:0]                   seg_length,
  input  logic [1:0]                    seg_end_unit,
  input  logic [17:0]                   seg_end_word,
  output logic                          seg_done,
  output logic [31:0]                   seg_crc,
  // PIECES
  input  logic                          piece_valid,
  output logic                          piece_ready,
  input  logic [1:0]                    piece_unit,
  input  logic [23:0]                   piece_addr,
  input  logic [23:0]                   piece_length,
  input  logic                          piece_last,
  // ORDERING
  output logic                          wm_active,
  output logic [19:0]                   wm_low,
  output logic [19:0]                   wm_high,
  input  logic [NUM_ENGINES-1:0]        peer_wm_active,
  input  logic [NUM_ENGINES-1:0][19:0]  peer_wm_low,
  input  logic [NUM_ENGINES-1:0][19:0]  peer_wm_high,
  // AXI WRITE
  output logic                          aw_req,
  output logic [39:0]                   aw_req_addr,
  output logic [1:0]                    aw_req_len,
  input  logic                          aw_ack,
  input  logic                          w_go,
  output logic                          w_issued,
  output logic                          w_beat_valid,
  output logic [511:0]                  w_beat_data,
  output logic [63:0]                   w_beat_strb,
  output logic                          w_beat_last,
  input  logic                          w_accept,
  // AXI READ
  output logic                          ar_req,
  output logic [39:0]                   ar_req_addr,
  output logic [1:0]                    ar_req_len,
  input  logic                          ar_ack,
  input  logic                          r_beat_valid,
  input  logic [511:0]                  r_beat_data,
  // SNAPSHOT
  output logic                          snp_rd_valid,
  output logic [1:0]                    snp_rd_unit,
  output logic [17:0]                   snp_rd_addr,
  input  logic                          snp_rd_ack,
  input  logic                          snp_rsp_valid,
  input  logic [511:0]                  snp_rsp_data,
  output logic                          snp_rsp_space,
  output logic                          snp_wr_valid,
  output logic [1:0]                    snp_wr_unit,
  output logic [17:0]                   snp_wr_addr,
  output logic [511:0]                  snp_wr_data,
  output logic [63:0]                   snp_wr_strb,
  input  logic                          snp_wr_ack
);

  localparam int DESC_DEPTH = 8;
  localparam int BUFFER_WORDS = 64;
  localparam int IMAGE_CHUNKS = 8;
  localparam int HELD_WORDS = IMAGE_CHUNKS / 2 + 1;

  // ---------------------------------------------------------------------------
  // SEGMENT
  // ---------------------------------------------------------------------------
  logic        running;
  logic        save_mode;
  logic [17:0] last_word;
  logic [18:0] last_chunk;
  logic [19:0] end_key;
  logic [63:0] tail_strobe;
  logic [31:0] tail_mask;
  logic [17:0] first_burst_end;
  logic [23:0] length_minus_one;
  logic        segment_complete;
  logic        clk_segment;

  // A segment is never longer than the cut, at most 16 MB, so its last offset fits in 24 bits
  assign length_minus_one = 24'(seg_length - 26'd1);
  assign first_burst_end = (length_minus_one[23:6] > 18'd3) ? 18'd3 : length_minus_one[23:6];

  always_ff @(posedge clk) begin
    if (!rst_n)
      running <= 1'b0;
    else if (seg_start)
      running <= 1'b1;
    else if (segment_complete)
      running <= 1'b0;
  end

  clock_gate u_cg_segment (
    .clk         (clk),
    .enable      (seg_start),
    .test_enable (scan_en),
    .gated_clk   (clk_segment)
  );

  always_ff @(posedge clk_segment) begin
    save_mode <= seg_save;
    last_word <= length_minus_one[23:6];
    last_chunk <= length_minus_one[23:5];
    end_key <= {seg_end_unit, seg_end_word};
    for (int b = 0; b < 64; b++)
      tail_strobe[b] <= (seg_length[5:0] == 6'd0) || (6'(b) < seg_length[5:0]);
    for (int b = 0; b < 32; b++)
      tail_mask[b] <= (seg_length[4:0] == 5'd0) || (5'(b) < seg_length[4:0]);
  end

  // ---------------------------------------------------------------------------
  // PIECE QUEUE
  // ---------------------------------------------------------------------------
  logic [1:0]       piece_count;
  logic             piece_head;
  logic             piece_tail;
  logic [1:0][1:0]  pq_unit;
  logic [1:0][23:0] pq_addr;
  logic [1:0][23:0] pq_length;
  logic [1:0]       pq_last;
  logic             piece_push;
  logic             piece_pop;

  assign piece_ready = (piece_count != 2'd2);
  assign piece_push = piece_valid & piece_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || seg_start) begin
      piece_count <= 2'd0;
      piece_head <= 1'b0;
      piece_tail <= 1'b0;
    end else begin
      if (piece_push)
        piece_tail <= ~piece_tail;
      if (piece_pop)
        piece_head <= ~piece_head;
      piece_count <= piece_count + (piece_push ? 2'd1 : 2'd0) - (piece_pop ? 2'd1 : 2'd0);
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_piece
    logic clk_piece;

    clock_gate u_cg_piece (
      .clk         (clk),
      .enable      (piece_push && piece_tail == 1'(p)),
      .test_enable (scan_en),
      .gated_clk   (clk_piece)
    );

    always_ff @(posedge clk_piece) begin
      pq_unit[p] <= piece_unit;
      pq_addr[p] <= piece_addr;
      pq_length[p] <= piece_length;
      pq_last[p] <= piece_last;
    end
  end

  // ---------------------------------------------------------------------------
  // SNAPSHOT READER (SAVE)
  // ---------------------------------------------------------------------------
  // Each issued word leaves a descriptor with its byte window; the aligner pops it with the data.
  logic        reader_active;
  logic        reader_first;
  logic        reader_piece_last;
  logic        reader_done;
  logic [1:0]  reader_unit;
  logic [17:0] reader_word;
  logic [17:0] reader_end_word;
  logic [5:0]  reader_first_lo;
  logic [5:0]  reader_last_hi;
  logic [1:0]  issued_unit;
  logic [19:0] issued_key;
  logic [23:0] piece_end_addr;
  logic        reader_load;
  logic        reader_at_end;
  logic [5:0]  issue_lo_byte;
  logic [5:0]  issue_hi_byte;
  logic        read_gap;

  logic [3:0]  desc_write;
  logic [3:0]  desc_receive;
  logic [3:0]  desc_consume;
  logic [5:0]  desc_lo   [DESC_DEPTH];
  logic [5:0]  desc_hi   [DESC_DEPTH];
  logic        desc_last [DESC_DEPTH];
  logic [19:0] desc_key  [DESC_DEPTH];
  logic        desc_full;
  logic        outstanding_none;
  logic        response_take;
  logic        word_consumed;

  assign piece_end_addr = pq_addr[piece_head] + pq_length[piece_head] - 24'd1;
  assign reader_load = save_mode & running & ~reader_active & ~reader_done & (piece_count != 2'd0);
  assign reader_at_end = (reader_word == reader_end_word);
  assign issue_lo_byte = reader_first ? reader_first_lo : 6'd0;
  assign issue_hi_byte = reader_at_end ? reader_last_hi : 6'd63;
  assign desc_full = ((desc_write - desc_consume) == 4'(DESC_DEPTH));
  assign outstanding_none = (desc_receive == desc_write);

  // A new unit waits until every read of the previous unit has returned
  assign snp_rd_valid = reader_active & ~desc_full & ~read_gap & ((reader_unit == issued_unit) | outstanding_none);
  assign snp_rd_unit = reader_unit;
  assign snp_rd_addr = reader_word;

  always_ff @(posedge clk) begin
    if (!rst_n || seg_start) begin
      reader_active <= 1'b0;
      reader_done <= 1'b0;
      issued_unit <= 2'd0;
      issued_key <= 20'd0;
    end else if (reader_load) begin
      reader_active <= 1'b1;
    end else if (snp_rd_ack) begin
      issued_unit <= reader_unit;
      issued_key <= {reader_unit, reader_word};
      if (reader_at_end) begin
        reader_active <= 1'b0;
        reader_done <= reader_piece_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reader_load) begin
      reader_first <= 1'b1;
      reader_piece_last <= pq_last[piece_head];
      reader_unit <= pq_unit[piece_head];
      reader_word <= pq_addr[piece_head][23:6];
      reader_end_word <= piece_end_addr[23:6];
      reader_first_lo <= pq_addr[piece_head][5:0];
      reader_last_hi <= piece_end_addr[5:0];
    end else if (snp_rd_ack) begin
      reader_first <= 1'b0;
      reader_word <= reader_word + 18'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || seg_start) begin
      desc_write <= 4'd0;
      desc_receive <= 4'd0;
      desc_consume <= 4'd0;
    end else begin
      if (snp_rd_ack)
        desc_write <= desc_write + 4'd1;
      if (response_take)
        desc_receive <= desc_receive + 4'd1;
      if (word_consumed)
        desc_consume <= desc_consume + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (snp_rd_ack) begin
      desc_lo[desc_write[2:0]] <= issue_lo_byte;
      desc_hi[desc_write[2:0]] <= issue_hi_byte;
      desc_last[desc_write[2:0]] <= reader_at_end & reader_piece_last;
      desc_key[desc_write[2:0]] <= {reader_unit, reader_word};
    end
  end

  // A word with bytes in both halves holds the aligner two cycles, so the next read waits one. Reads sent
  // faster only queue at the units, whose free order across tags then stalls the shared response path.
  always_ff @(posedge clk) begin
    if (!rst_n)
      read_gap <= 1'b0;
    else
      read_gap <= snp_rd_ack & ~issue_lo_byte[5] & issue_hi_byte[5];
  end

  assign snp_rsp_space = save_mode & running & ((desc_receive - desc_consume) < 4'd2);
  assign response_take = snp_rsp_valid;

  // ---------------------------------------------------------------------------
  // SAVE WATERMARK
  // ---------------------------------------------------------------------------
  // Reads in flight count as unread; between pieces the last issued word stays published,
  // because the next piece may read that word again. The watermark is published from the edge
  // that starts the segment, so no restore engine starting with it can see an idle save engine.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wm_active <= 1'b0;
      wm_low <= 20'd0;
      wm_high <= 20'd0;
    end else begin
      wm_active <= (seg_start & seg_save) | (running & save_mode & ~(reader_done & outstanding_none));
      wm_high <= end_key;
      if (seg_start) begin
        wm_low <= 20'd0;
        wm_high <= {seg_end_unit, seg_end_word};
      end else if (!outstanding_none)
        wm_low <= desc_key[desc_receive[2:0]];
      else if (reader_active)
        wm_low <= {reader_unit, reader_word};
      else
        wm_low <= issued_key;
    end
  end

  // ---------------------------------------------------------------------------
  // SNAPSHOT-SIDE WORDS
  // ---------------------------------------------------------------------------
  // Save: two response words. Restore: word 0 is the snapshot write register.
  logic [1:0][1:0][255:0] side_word;
  logic [63:0]            wr_strobe;
  logic [1:0]             wr_state;        // 0 empty, 1 lane 0 open, 2 closed
  logic [1:0]             wr_unit_q;
  logic [17:0]            wr_word_q;
  logic                   wr_key_new;
  logic                   wr_order_ok;
  logic                   wr_fresh;
  logic                   wr_take;
  logic                   wr_lane;

  localparam logic [1:0] WR_EMPTY = 2'd0;
  localparam logic [1:0] WR_OPEN = 2'd1;
  localparam logic [1:0] WR_CLOSED = 2'd2;

  // ---------------------------------------------------------------------------
  // IMAGE QUEUE
  // ---------------------------------------------------------------------------
  // 32-byte chunks in image order: aligner output on a save, staging words on a restore.
  logic [IMAGE_CHUNKS-1:0][255:0] image_chunk;
  logic [19:0]       produce_index;
  logic [19:0]       consume_index;
  logic [19:0]       crc_index;
  logic [3:0]        consume_lag;
  logic [3:0]        crc_lag;
  logic [3:0]        occupied;

  assign consume_lag = produce_index[3:0] - consume_index[3:0];
  assign crc_lag = produce_index[3:0] - crc_index[3:0];
  assign occupied = (consume_lag > crc_lag) ? consume_lag : crc_lag;

  // ---------------------------------------------------------------------------
  // ALIGNER OPERATION REGISTER
  // ---------------------------------------------------------------------------
  logic        op_valid;
  logic        op_flush;
  logic [4:0]  op_lo;
  logic [5:0]  op_count;
  // Half of the response word that the aligner reads, one register copy for each 64-bit slice of its
  // input: a single register drove all 256 selects, and the routed layouts missed setup behind it.
  logic [3:0]  op_half_slice;
  logic        op_word_end;
  logic        op_segment_end;
  logic [1:0]  op_unit;
  logic [18:0] op_chunk;
  logic        op_execute;
  logic        op_load;
  logic        pack_done;
  logic        unpack_done;

  logic [5:0]   align_sum;
  logic         align_emit;
  logic         align_advance;
  logic [255:0] align_out;
  logic [31:0]  align_strobe;
  logic [255:0] align_cur;
  logic [255:0] align_next;

  // Save operation source
  logic        gen_first;
  logic [3:0]  gen_pointer;
  logic [5:0]  gen_lo_byte;
  logic [5:0]  gen_hi_byte;
  logic        gen_half;
  logic [4:0]  gen_lo;
  logic [4:0]  gen_hi;
  logic        gen_word_end;
  logic        pack_gen_valid;
  logic        flush_needed;

  assign gen_lo_byte = desc_lo[gen_pointer[2:0]];
  assign gen_hi_byte = desc_hi[gen_pointer[2:0]];
  assign gen_half = gen_first ? gen_lo_byte[5] : 1'b1;
  assign gen_lo = gen_first ? gen_lo_byte[4:0] : 5'd0;
  assign gen_word_end = (gen_half == gen_hi_byte[5]);
  assign gen_hi = gen_word_end ? gen_hi_byte[4:0] : 5'd31;
  assign pack_gen_valid = (gen_pointer != desc_write);
  assign flush_needed = save_mode & op_execute & op_segment_end & ~op_flush & (align_sum[4:0] != 5'd0);

  // Restore operation source
  logic        walk_active;
  logic [1:0]  walk_unit;
  logic [23:0] walk_addr;
  logic [23:0] walk_remaining;
  logic        walk_last;
  logic [5:0]  walk_room;
  logic        walk_fits;
  logic [5:0]  walk_count;
  logic        walk_load;

  assign walk_room = 6'd32 - {1'b0, walk_addr[4:0]};
  assign walk_fits = (walk_remaining[23:6] == 18'd0) && (walk_remaining[5:0] <= walk_room);
  assign walk_count = walk_fits ? walk_remaining[5:0] : walk_room;
  assign walk_load = ~save_mode & running & ~walk_active & ~unpack_done & (piece_count != 2'd0);

  assign piece_pop = reader_load | walk_load;

  assign op_load = ~op_valid | op_execute;

  always_ff @(posedge clk) begin
    if (!rst_n || seg_start) begin
      op_valid <= 1'b0;
      op_flush <= 1'b0;
      gen_first <= 1'b1;
      gen_pointer <= 4'd0;
      walk_active <= 1'b0;
      pack_done <= 1'b0;
      unpack_done <= 1'b0;
    end else begin
      if (op_execute && op_segment_end && !flush_needed) begin
        pack_done <= save_mode;
        unpack_done <= ~save_mode;
      end
      if (save_mode) begin
        if (flush_needed) begin
          op_valid <= 1'b1;
          op_flush <= 1'b1;
          op_count <= 6'd0;
          op_lo <= 5'd0;
        end else if (op_load) begin
          op_valid <= pack_gen_valid & running;
          op_flush <= 1'b0;
          if (pack_gen_valid & running) begin
            op_lo <= gen_lo;
            op_count <= 6'({1'b0, gen_hi} - {1'b0, gen_lo} + 6'd1);
            op_half_slice <= {4{gen_half}};
            op_word_end <= gen_word_end;
            op_segment_end <= gen_word_end & desc_last[gen_pointer[2:0]];
            gen_first <= gen_word_end;
            if (gen_word_end)
              gen_pointer <= gen_pointer + 4'd1;
          end
        end
      end else begin
        if (walk_load) begin
          walk_active <= 1'b1;
          walk_unit <= pq_unit[piece_head];
          walk_addr <= pq_addr[piece_head];
          walk_remaining <= pq_length[piece_head];
          walk_last <= pq_last[piece_head];
        end
        if (op_load) begin
          op_valid <= walk_active;
          op_flush <= 1'b0;
          if (walk_active) begin
            op_lo <= walk_addr[4:0];
            op_count <= walk_count;
            op_unit <= walk_unit;
            op_chunk <= walk_addr[23:5];
            op_word_end <= walk_fits;
            op_segment_end <= walk_fits & walk_last;
            walk_addr <= walk_addr + 24'(walk_count);
            walk_remaining <= walk_remaining - 24'(walk_count);
            walk_active <= ~walk_fits;
          end
        end
      end
    end
  end

  // Execution conditions
  logic save_write;
  logic save_data_ready;
  logic save_queue_room;
  logic restore_data_ready;
  logic restore_output_room;

  assign save_data_ready = op_flush | (desc_receive != desc_consume);
  // A word leaving for the buffer in this cycle frees its chunks for the aligner at once
  assign save_queue_room = ~align_emit | (occupied < 4'(IMAGE_CHUNKS)) | save_write;
  assign restore_data_ready = (consume_lag >= 4'd1) & (~align_sum[5] | (align_sum[4:0] == 5'd0) | (consume_lag >= 4'd2));
  assign restore_output_room = (wr_state == WR_EMPTY) | (wr_state == WR_OPEN) | wr_take;

  assign op_execute = op_valid & running & (save_mode ? (save_data_ready & save_queue_room)
                                                      : (restore_data_ready & restore_output_room));
  assign word_consumed = save_mode & op_execute & op_word_end & ~op_flush;

  // ---------------------------------------------------------------------------
  // ALIGNER
  // ---------------------------------------------------------------------------
  for (genvar s = 0; s < 4; s++) begin : g_align_cur
    assign align_cur[64*s +: 64] = save_mode ? side_word[desc_consume[0]][op_half_slice[s]][64*s +: 64]
                                              : image_chunk[consume_index[2:0]][64*s +: 64];
  end
  assign align_next = image_chunk[3'(consume_index[2:0] + 3'd1)];

  byte_aligner u_aligner (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .clear        (seg_start),
    .pack         (save_mode),
    .op_valid     (op_execute),
    .op_flush     (op_flush),
    .op_lo        (op_lo),
    .op_count     (op_count),
    .cur_chunk    (align_cur),
    .next_chunk   (align_next),
    .position_sum (align_sum),
    .emit         (align_emit),
    .advance      (align_advance),
    .out_data     (align_out),
    .out_strobe   (align_strobe)
  );

  // ---------------------------------------------------------------------------
  // STAGING BUFFER PORTS
  // ---------------------------------------------------------------------------
  logic         mem_ce;
  logic         mem_we;
  logic [5:0]   mem_addr;
  logic [511:0] mem_wdata;
  logic [511:0] mem_rdata;
  logic         clk_mem_wdata;

  stage_ram u_stage_lo (
    .clk   (clk),
    .ce    (mem_ce),
    .we    (mem_we),
    .addr  (mem_addr),
    .wdata (mem_wdata[255:0]),
    .rdata (mem_rdata[255:0])
  );

  stage_ram u_stage_hi (
    .clk   (clk),
    .ce    (mem_ce),
    .we    (mem_we),
    .addr  (mem_addr),
    .wdata (mem_wdata[511:256]),
    .rdata (mem_rdata[511:256])
  );

  // Word counters, in segment word index
  logic [18:0] written_words;    // save: aligner words in the buffer; restore: R beats in the buffer
  logic [18:0] read_words;       // restore: words read towards the aligner
  logic [18:0] issue_word;       // save: next W beat to read
  logic [18:0] issue_mark;       // save: first beat never issued
  logic [18:0] accept_word;      // save: next W beat for the port

  // Read pipeline: issue flops, macro output, capture register
  logic        s1_valid;
  logic [18:0] s1_word;
  logic        s2_valid;
  logic [18:0] s2_word;
  logic        capture_valid;
  logic [18:0] capture_word;
  logic [511:0] capture_data;
  logic        clk_capture;
  logic        capture_load;
  logic         capture_to_queue;
  logic        kill;

  // Save decisions
  logic w_issue;
  logic w_issue_new;
  logic w_issue_burst_end;
  logic save_word_ready;
  logic save_word_single;

  assign kill = save_mode & capture_valid & ~w_accept & (s1_valid | s2_valid);
  assign w_issue_new = (issue_word == issue_mark);
  assign w_issue_burst_end = (issue_word[1:0] == 2'b11) | (issue_word[17:0] == last_word);
  assign w_issue = save_mode & running & ~kill & (issue_word <= {1'b0, last_word})
                   & (~w_issue_new | w_go) & (~capture_valid | w_accept);
  assign w_issued = w_issue & w_issue_new & w_issue_burst_end;

  assign save_word_single = (consume_index[18:0] == last_chunk);
  assign save_word_ready = (consume_index[18:0] <= last_chunk)
                           & ((consume_lag >= 4'd2) | (save_word_single & (consume_lag != 4'd0)));
  assign save_write = save_mode & running & ~w_issue & save_word_ready
                      & (7'(written_words - accept_word) < 7'(BUFFER_WORDS));

  // Restore decisions
  logic restore_write;
  logic restore_read;
  logic [2:0] held_words;

  assign held_words = 3'((occupied + 4'd1) >> 1) + {2'd0, capture_valid} + {2'd0, s1_valid} + {2'd0, s2_valid};
  assign restore_write = ~save_mode & r_beat_valid;
  assign restore_read = ~save_mode & running & ~r_beat_valid & (read_words < written_words)
                        & (read_words <= {1'b0, last_word}) & (held_words < 3'(HELD_WORDS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_ce <= 1'b0;
      mem_we <= 1'b0;
    end else begin
      mem_ce <= w_issue | save_write | restore_write | restore_read;
      mem_we <= save_write | restore_write;
    end
  end

  always_ff @(posedge clk) begin
    if (w_issue)
      mem_addr <= issue_word[5:0];
    else if (save_write || restore_write)
      mem_addr <= written_words[5:0];
    else if (restore_read)
      mem_addr <= read_words[5:0];
  end

  clock_gate u_cg_mem_wdata (
    .clk         (clk),
    .enable      (save_write | restore_write),
    .test_enable (scan_en),
    .gated_clk   (clk_mem_wdata)
  );

  always_ff @(posedge clk_mem_wdata)
    mem_wdata <= save_mode ? {image_chunk[{consume_index[2:1], 1'b1}], image_chunk[{consume_index[2:1], 1'b0}]}
                           : r_beat_data;

  always_ff @(posedge clk) begin
    if (!rst_n || seg_start) begin
      written_words <= 19'd0;
      read_words <= 19'd0;
      issue_word <= 19'd0;
      issue_mark <= 19'd0;
      accept_word <= 19'd0;
    end else begin
      if (save_write || restore_write)
        written_words <= written_words + 19'd1;
      if (restore_read)
        read_words <= read_words + 19'd1;
      if (kill)
        issue_word <= capture_word + 19'd1;
      else if (w_issue)
        issue_word <= issue_word + 19'd1;
      if (w_issue && w_issue_new)
        issue_mark <= issue_mark + 19'd1;
      if (w_accept)
        accept_word <= accept_word + 19'd1;
    end
  end

  // Pipeline tags
  assign capture_load = s2_valid & ~kill;

  always_ff @(posedge clk) begin
    if (!rst_n || seg_start) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      s1_valid <= w_issue | restore_read;
      s2_valid <= s1_valid & ~kill;
      if (capture_load)
        capture_valid <= 1'b1;
      else if (save_mode ? w_accept : capture_to_queue)
        capture_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    s1_word <= w_issue ? issue_word : read_words;
    s2_word <= s1_word;
    if (capture_load)
      capture_word <= s2_word;
  end

  // The macro output is valid for one cycle only, so it is captured at once
  clock_gate u_cg_capture (
    .clk         (clk),
    .enable      (capture_load),
    .test_enable (scan_en),
    .gated_clk   (clk_capture)
  );

  always_ff @(posedge clk_capture)
    capture_data <= mem_rdata;

  // W beat
  assign w_beat_valid = save_mode & capture_valid;
  assign w_beat_data = capture_data;
  assign w_beat_strb = (capture_word[17:0] == last_word) ? tail_strobe : {64{1'b1}};
  assign w_beat_last = (capture_word[1:0] == 2'b11) | (capture_word[17:0] == last_word);

  // ---------------------------------------------------------------------------
  // IMAGE QUEUE UPDATE
  // ---------------------------------------------------------------------------
  logic pack_produce;
  logic crc_feed;
  logic crc_at_last;

  assign capture_to_queue = ~save_mode & capture_valid & (occupied <= 4'(IMAGE_CHUNKS - 2));
  assign pack_produce = save_mode & op_execute & align_emit;
  assign crc_feed = running & (crc_index[18:0] <= last_chunk) & (crc_lag != 4'd0) & ~crc_index[19];
  assign crc_at_last = (crc_index[18:0] == last_chunk);

  always_ff @(posedge clk) begin
    if (!rst_n || seg_start) begin
      produce_index <= 20'd0;
      consume_index <= 20'd0;
      crc_index <= 20'd0;
    end else begin
      if (pack_produce)
        produce_index <= produce_index + 20'd1;
      else if (capture_to_queue)
        produce_index <= produce_index + 20'd2;
      if (save_write)
        consume_index <= consume_index + (save_word_single ? 20'd1 : 20'd2);
      else if (!save_mode && op_execute && align_advance)
        consume_index <= consume_index + 20'd1;
      if (crc_feed)
        crc_index <= crc_index + 20'd1;
    end
  end

  for (genvar c = 0; c < IMAGE_CHUNKS; c++) begin : g_image_chunk
    logic clk_chunk;
    logic load_chunk;

    assign load_chunk = (pack_produce && produce_index[2:0] == 3'(c))
                      || (capture_to_queue && produce_index[2:1] == 2'(c / 2));

    clock_gate u_cg_chunk (
      .clk         (clk),
      .enable      (load_chunk),
      .test_enable (scan_en),
      .gated_clk   (clk_chunk)
    );

    always_ff @(posedge clk_chunk)
      image_chunk[c] <= save_mode ? align_out : capture_data[256*(c%2) +: 256];
  end

  // ---------------------------------------------------------------------------
  // SNAPSHOT-SIDE WORD UPDATE
  // ---------------------------------------------------------------------------
  assign wr_lane = op_chunk[0];
  assign wr_take = (wr_state == WR_CLOSED) & snp_wr_ack;
  assign wr_fresh = (wr_state != WR_OPEN);

  logic restore_emit;
  assign restore_emit = ~save_mode & op_execute;

  for (genvar w = 0; w < 2; w++) begin : g_side_word
    for (genvar l = 0; l < 2; l++) begin : g_lane
      logic clk_lane;
      logic load_lane;

      assign load_lane = (response_take && desc_receive[0] == 1'(w))
                       || (w == 0 && restore_emit && wr_lane == 1'(l));

      clock_gate u_cg_lane (
        .clk         (clk),
        .enable      (load_lane),
        .test_enable (scan_en),
        .gated_clk   (clk_lane)
      );

      always_ff @(posedge clk_lane)
        side_word[w][l] <= save_mode ? snp_rsp_data[256*l +: 256] : align_out;
    end
  end

  logic clk_wr_strobe;

  clock_gate u_cg_wr_strobe (
    .clk         (clk),
    .enable      (restore_emit),
    .test_enable (scan_en),
    .gated_clk   (clk_wr_strobe)
  );

  always_ff @(posedge clk_wr_strobe) begin
    if (wr_lane)
      wr_strobe[63:32] <= align_strobe;
    else
      wr_strobe[63:32] <= 32'd0;
    if (!wr_lane)
      wr_strobe[31:0] <= align_strobe;
    else if (wr_fresh)
      wr_strobe[31:0] <= 32'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || seg_start) begin
      wr_state <= WR_EMPTY;
      wr_key_new <= 1'b0;
    end else begin
      wr_key_new <= restore_emit & wr_fresh;
      if (restore_emit)
        wr_state <= (wr_lane | op_word_end) ? WR_CLOSED : WR_OPEN;
      else if (wr_take)
        wr_state <= WR_EMPTY;
    end
  end

  always_ff @(posedge clk) begin
    if (restore_emit && wr_fresh) begin
      wr_unit_q <= op_unit;
      wr_word_q <= op_chunk[18:1];
    end
  end

  // ORDERING CHECK
  // The check runs a cycle behind on registered watermarks; they only move forward, so a stale
  // answer can hold a write back but never lets one through early.
  logic [19:0] wr_key;
  logic        wr_blocked;

  assign wr_key = {wr_unit_q, wr_word_q};

  always_comb begin
    wr_blocked = 1'b0;
    for (int s = 0; s < NUM_ENGINES; s++)
      if (peer_wm_active[s] && wr_key >= peer_wm_low[s] && wr_key <= peer_wm_high[s])
        wr_blocked = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      wr_order_ok <= 1'b0;
    else
      wr_order_ok <= ~wr_blocked;
  end

  assign snp_wr_valid = (wr_state == WR_CLOSED) & wr_order_ok & ~wr_key_new;
  assign snp_wr_unit = wr_unit_q;
  assign snp_wr_addr = wr_word_q;
  assign snp_wr_data = {side_word[0][1], side_word[0][0]};
  assign snp_wr_strb = wr_strobe;

  // ---------------------------------------------------------------------------
  // CRC
  // ---------------------------------------------------------------------------
  logic [255:0] crc_chunk;
  logic         crc_busy;

  always_comb
    for (int b = 0; b < 32; b++)
      crc_chunk[8*b +: 8] = (crc_at_last && !tail_mask[b]) ? 8'd0 : image_chunk[crc_index[2:0]][8*b +: 8];

  crc32_unit u_crc (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .clear      (seg_start),
    .data_valid (crc_feed),
    .data       (crc_chunk),
    .crc        (seg_crc),
    .busy       (crc_busy)
  );

  // ---------------------------------------------------------------------------
  // AXI BURSTS
  // ---------------------------------------------------------------------------
  // Segments start 4 KB aligned, so bursts of four words start on 256-byte boundaries.
  logic [17:0] burst_word;
  logic [17:0] burst_end;
  logic [39:0] burst_addr;
  logic        burst_pending;
  logic        burst_ack;
  logic [17:0] next_burst_end;
  logic        burst_done;

  assign burst_pending = running & (burst_word <= last_word) & ~burst_done;
  assign next_burst_end = (last_word - burst_word > 18'd7) ? burst_word + 18'd7 : last_word;
  assign burst_ack = save_mode ? aw_ack : ar_ack;

  always_ff @(posedge clk) begin
    if (!rst_n || seg_start) begin
      burst_word <= 18'd0;
      burst_end <= first_burst_end;
      burst_addr <= {seg_base, 12'd0};
      burst_done <= 1'b0;
    end else if (burst_ack) begin
      burst_word <= burst_word + 18'd4;
      burst_end <= next_burst_end;
      burst_addr <= burst_addr + 40'd256;
      burst_done <= (burst_end == last_word);
    end
  end

  assign aw_req = save_mode & burst_pending & (written_words > {1'b0, burst_end});
  assign aw_req_addr = burst_addr;
  assign aw_req_len = 2'(burst_end - burst_word);

  // A read burst goes out only with buffer room for all its beats
  assign ar_req = ~save_mode & burst_pending
                  & (7'({1'b0, burst_end} + 19'd1 - read_words) <= 7'(BUFFER_WORDS));
  assign ar_req_addr = burst_addr;
  assign ar_req_len = 2'(burst_end - burst_word);

  // ---------------------------------------------------------------------------
  // COMPLETION
  // ---------------------------------------------------------------------------
  logic crc_complete;

  assign crc_complete = (crc_index[18:0] > last_chunk || crc_index[19]) & ~crc_busy & ~crc_feed;
  assign segment_complete = running & crc_complete
                            & (save_mode ? (accept_word > {1'b0, last_word}) & pack_done
                                         : unpack_done & (wr_state == WR_EMPTY));

  always_ff @(posedge clk) begin
    if (!rst_n || seg_start)
      seg_done <= 1'b0;
    else if (segment_complete)
      seg_done <= 1'b1;
  end

endmodule
