// Stream scheduler: loads the range lists, cuts segments, feeds the engines and folds the segment CRCs.
module stream_scheduler #(
  parameter int NUM_ENGINES = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  // CONTROL
  input  logic                          swap_start,
  input  logic [4:0]                    swap_out_slot,
  input  logic [4:0]                    swap_in_slot,
  input  logic                          swap_save,
  input  logic                          swap_restore,
  output logic                          swap_busy,
  output logic                          swap_done,
  output logic [31:0]                   swap_save_crc,
  output logic [25:0]                   swap_save_len,
  output logic [31:0]                   swap_restore_crc,
  output logic                          swap_restore_crc_ok,
  output logic                          swap_axi_error,
  output logic                          swap_save_error,
  output logic [4:0]                    swap_active_out,
  output logic [4:0]                    swap_active_in,
  // CONTEXT TABLE
  output logic                          ctx_rd_req,
  output logic [4:0]                    ctx_rd_slot,
  output logic [3:0]                    ctx_rd_row,
  input  logic                          ctx_rd_gnt,
  input  logic                          ctx_rd_valid,
  input  logic [127:0]                  ctx_rd_data,
  // ENGINES
  output logic [NUM_ENGINES-1:0]        seg_start,
  output logic [NUM_ENGINES-1:0]        seg_save,
  output logic [NUM_ENGINES-1:0][27:0]  seg_base,
  output logic [NUM_ENGINES-1:0][25:0]  seg_length,
  output logic [NUM_ENGINES-1:0][1:0]   seg_end_unit,
  output logic [NUM_ENGINES-1:0][17:0]  seg_end_word,
  input  logic [NUM_ENGINES-1:0]        seg_done,
  input  logic [NUM_ENGINES-1:0][31:0]  seg_crc,
  output logic [NUM_ENGINES-1:0]        piece_valid,
  input  logic [NUM_ENGINES-1:0]        piece_ready,
  output logic [1:0]                    piece_unit,
  output logic [23:0]                   piece_addr,
  output logic [23:0]                   piece_length,
  output logic                          piece_last,
  // PORT STATUS
  input  logic                          axi_write_busy,
  input  logic                          axi_write_error,
  input  logic                          axi_read_error,
  input  logic                          snp_write_busy
);

  import tongs_pkg::*;

  localparam int ENGINE_BITS = $clog2(NUM_ENGINES);

  typedef logic [ENGINE_BITS-1:0] engine_t;

  // ---------------------------------------------------------------------------
  // CRC CONSTANTS
  // ---------------------------------------------------------------------------
  function automatic logic [31:0] multiply_serial(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] product;
    logic [31:0] term;
    product = 32'd0;
    term = b;
    for (int i = 0; i < 32; i++) begin
      if (a[31 - i])
        product = product ^ term;
      term = term[0] ? (term >> 1) ^ CRC_POLY_REFLECTED : term >> 1;
    end
    return product;
  endfunction

  // Entry i is x^(8 * 2^i) mod P
  function automatic logic [24:0][31:0] length_powers();
    logic [24:0][31:0] table_out;
    table_out[0] = 32'h0080_0000;
    for (int i = 1; i < 25; i++)
      table_out[i] = multiply_serial(table_out[i - 1], table_out[i - 1]);
    return table_out;
  endfunction

  // Entry p is x^(-8p) mod P; it removes the zero padding of a segment's last chunk
  function automatic logic [31:0][31:0] padding_inverses();
    logic [31:0][31:0] table_out;
    logic [31:0]       value;
    value = 32'h8000_0000;
    for (int p = 0; p < 32; p++) begin
      table_out[p] = value;
      for (int s = 0; s < 8; s++)
        value = value[31] ? {value[30:0] ^ CRC_POLY_REFLECTED[30:0], 1'b1} : {value[30:0], 1'b0};
    end
    return table_out;
  endfunction

  // Column m lists the high product bits (x^32..x^62) that reduce into x^m
  function automatic logic [31:0][30:0] reduction_columns();
    logic [31:0][30:0] columns;
    logic [32:0]       power;
    columns = '0;
    power = 33'h0_04C1_1DB7;
    for (int n = 0; n < 31; n++) begin
      for (int m = 0; m < 32; m++)
        columns[m][n] = power[m];
      power = {power[31:0], 1'b0};
      if (power[32])
        power = power ^ 33'h1_04C1_1DB7;
    end
    return columns;
  endfunction

  localparam logic [24:0][31:0] LENGTH_POWER = length_powers();
  localparam logic [31:0][31:0] PADDING_INVERSE = padding_inverses();
  localparam logic [31:0][30:0] REDUCTION = reduction_columns();

  // Product and reduction as balanced XOR trees, operands in reflected bit order
  function automatic logic [31:0] multiply_mod(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] a_normal;
    logic [31:0] b_normal;
    logic [62:0] product;
    logic [31:0] terms;
    logic [31:0] result;
    for (int i = 0; i < 32; i++) begin
      a_normal[i] = a[31 - i];
      b_normal[i] = b[31 - i];
    end
    for (int n = 0; n < 63; n++) begin
      terms = '0;
      for (int i = 0; i < 32; i++)
        if (n - i >= 0 && n - i < 32)
          terms[i] = a_normal[i] & b_normal[n - i];
      product[n] = ^terms;
    end
    for (int m = 0; m < 32; m++)
      result[31 - m] = product[m] ^ (^(product[62:32] & REDUCTION[m]));
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // SWAP STATE
  // ---------------------------------------------------------------------------
  typedef enum logic [2:0] {
    S_IDLE,
    S_READ,
    S_SUM,
    S_PLAN,
    S_FIND,
    S_START,
    S_RUN,
    S_FINISH
  } state_t;

  state_t      state;
  logic        do_save;
  logic        do_restore;
  logic        overlap;
  logic [4:0]  out_slot;
  logic [4:0]  in_slot;
  logic        write_error_seen;
  logic        read_error_seen;
  logic        fold_finished;

  assign swap_active_out = out_slot;
  assign swap_active_in = in_slot;
  assign overlap = do_save & do_restore;

  // ---------------------------------------------------------------------------
  // CONTEXT READS
  // ---------------------------------------------------------------------------
  // Sequence 0..8: outgoing rows 6, 8..15. Sequence 9..18: incoming rows 6, 7, 8..15.
  logic [4:0] request_index;
  logic [4:0] request_end;
  logic [4:0] response_index;
  logic       requests_done;

  assign request_end = do_restore ? 5'd18 : 5'd8;
  assign ctx_rd_req = (state == S_READ) & ~requests_done;
  assign ctx_rd_slot = (request_index < 5'd9) ? out_slot : in_slot;

  always_comb begin
    if (request_index == 5'd0 || request_index == 5'd9)
      ctx_rd_row = ROW_DESCRIPTOR;
    else if (request_index < 5'd9)
      ctx_rd_row = 4'(request_index + 5'd7);
    else
      ctx_rd_row = 4'(request_index - 5'd3);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || swap_start) begin
      request_index <= swap_save ? 5'd0 : 5'd9;
      response_index <= swap_save ? 5'd0 : 5'd9;
      requests_done <= 1'b0;
    end else begin
      if (ctx_rd_req && ctx_rd_gnt) begin
        request_index <= request_index + 5'd1;
        requests_done <= (request_index == request_end);
      end
      if (ctx_rd_valid)
        response_index <= response_index + 5'd1;
    end
  end

  // Descriptor fields per image: 0 outgoing (save), 1 incoming (restore)
  logic [1:0][27:0]        image_base;
  logic [1:0][4:0]         range_count;
  logic [31:0]             expected_crc;
  logic [1:0][15:0][23:0]  range_start;
  logic [1:0][15:0][23:0]  range_length;
  logic [1:0][15:0][1:0]   range_unit;
  logic                    response_image;
  logic [2:0]              response_row;
  logic                    response_is_range;

  assign response_image = (response_index >= 5'd9);
  assign response_is_range = (response_index >= 5'd1 && response_index <= 5'd8) || (response_index >= 5'd11);
  assign response_row = (response_index <= 5'd8) ? 3'(response_index - 5'd1) : 3'(response_index - 5'd11);

  always_ff @(posedge clk) begin
    if (ctx_rd_valid) begin
      if (response_index == 5'd0 || response_index == 5'd9) begin
        image_base[response_image] <= ctx_rd_data[27:0];
        range_count[response_image] <= ctx_rd_data[32:28];
      end
      if (response_index == 5'd10)
        expected_crc <= ctx_rd_data[31:0];
    end
  end

  for (genvar g = 0; g < 2; g++) begin : g_image
    for (genvar r = 0; r < 8; r++) begin : g_row
      logic clk_row;

      clock_gate u_cg_row (
        .clk         (clk),
        .enable      (ctx_rd_valid && response_is_range && response_image == 1'(g) && response_row == 3'(r)),
        .test_enable (scan_en),
        .gated_clk   (clk_row)
      );

      always_ff @(posedge clk_row) begin
        range_start[g][2*r] <= ctx_rd_data[23:0];
        range_length[g][2*r] <= ctx_rd_data[47:24];
        range_unit[g][2*r] <= ctx_rd_data[49:48];
        range_start[g][2*r+1] <= ctx_rd_data[87:64];
        range_length[g][2*r+1] <= ctx_rd_data[111:88];
        range_unit[g][2*r+1] <= ctx_rd_data[113:112];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // IMAGE LENGTHS AND SEGMENTS
  // ---------------------------------------------------------------------------
  logic [4:0]              sum_index;
  logic [1:0][25:0]        image_length;
  logic [25:0]             longest;
  logic [25:0]             cut;
  logic [1:0]              plan_step;
  logic [NUM_ENGINES-1:0]  engine_image;
  logic [NUM_ENGINES-1:0]  engine_used;
  logic [NUM_ENGINES-1:0][25:0] engine_begin;
  logic [NUM_ENGINES-1:0][25:0] engine_end;
  logic [NUM_ENGINES-1:0][1:0]  engine_segment;

  always_comb
    for (int e = 0; e < NUM_ENGINES; e++) begin
      engine_image[e] = overlap ? (e >= NUM_ENGINES / 2) : do_restore;
      engine_segment[e] = overlap ? 2'(e % (NUM_ENGINES / 2)) : 2'(e);
    end

  always_ff @(posedge clk) begin
    if (state == S_READ) begin
      sum_index <= 5'd0;
      image_length <= '0;
    end else if (state == S_SUM) begin
      sum_index <= sum_index + 5'd1;
      for (int g = 0; g < 2; g++)
        if (sum_index < range_count[g])
          image_length[g] <= image_length[g] + 26'(range_length[g][sum_index[3:0]]);
    end
  end

  // Overlapped swaps cut each image in two; single-direction swaps cut it in four
  always_ff @(posedge clk) begin
    if (state != S_PLAN) begin
      plan_step <= 2'd0;
    end else begin
      plan_step <= plan_step + 2'd1;
      if (plan_step == 2'd0) begin
        if (overlap)
          longest <= (image_length[0] > image_length[1]) ? image_length[0] : image_length[1];
        else
          longest <= do_save ? image_length[0] : image_length[1];
      end
      if (plan_step == 2'd1) begin
        if (overlap)
          cut <= {14'(({1'b0, longest} + 27'd8191) >> 13), 12'd0};
        else
          cut <= {14'(({1'b0, longest} + 27'd16383) >> 14), 12'd0};
      end
      if (plan_step == 2'd2) begin
        for (int e = 0; e < NUM_ENGINES; e++) begin
          logic [25:0] begin_offset;
          logic [25:0] end_offset;
          begin_offset = 26'(engine_segment[e]) * cut;
          end_offset = begin_offset + cut;
          engine_begin[e] <= begin_offset;
          engine_used[e] <= (begin_offset < image_length[engine_image[e]]);
          engine_end[e] <= (end_offset < image_length[engine_image[e]]) ? end_offset : image_length[engine_image[e]];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      seg_save[e] <= ~engine_image[e];
      seg_base[e] <= image_base[engine_image[e]] + 28'(engine_begin[e][25:12]);
      seg_length[e] <= engine_end[e] - engine_begin[e];
    end
  end

  // ---------------------------------------------------------------------------
  // RANGE WALKER
  // ---------------------------------------------------------------------------
  // Four stages; engine e owns the walker in every fourth cycle, so its state is updated before its
  // next turn. FIND locates the segment's first range and last word, EMIT hands out the pieces.
  typedef enum logic [1:0] {
    W_DONE,
    W_FIND,
    W_READY,
    W_EMIT
  } walk_t;

  walk_t [NUM_ENGINES-1:0]       walk_mode;
  logic [NUM_ENGINES-1:0][3:0]   walk_range;
  logic [NUM_ENGINES-1:0][25:0]  walk_offset;
  logic [NUM_ENGINES-1:0][25:0]  walk_position;
  logic [NUM_ENGINES-1:0]        start_found;
  logic [NUM_ENGINES-1:0][3:0]   start_range;
  logic [NUM_ENGINES-1:0][25:0]  start_offset;
  engine_t                       turn;

  logic        s1_valid;
  engine_t     s1_engine;
  logic [23:0] s1_start;
  logic [23:0] s1_length;
  logic [1:0]  s1_unit;
  logic [25:0] s1_offset;
  logic [25:0] s1_position;
  logic [25:0] s1_end;

  logic        s2_valid;
  engine_t     s2_engine;
  logic [23:0] s2_start;
  logic [1:0]  s2_unit;
  logic [25:0] s2_offset;
  logic [25:0] s2_position;
  logic [25:0] s2_end;
  logic [25:0] s2_range_end;
  logic [23:0] s2_delta;         // offsets inside one range
  logic [23:0] s2_last_delta;

  logic        s3_valid;
  engine_t     s3_engine;
  logic [1:0]  s3_unit;
  logic [25:0] s3_offset;
  logic [25:0] s3_position;
  logic [25:0] s3_range_end;
  logic        s3_skip;
  logic        s3_has_end;
  logic [25:0] s3_piece_end;
  logic [23:0] s3_addr;
  logic [23:0] s3_last_addr;

  logic        emit;
  logic        find_all_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= '0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      turn <= engine_t'(turn + 1'b1);
      s1_valid <= (walk_mode[turn] == W_FIND) || (walk_mode[turn] == W_EMIT);
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_engine <= turn;
    s1_start <= range_start[engine_image[turn]][walk_range[turn]];
    s1_length <= range_length[engine_image[turn]][walk_range[turn]];
    s1_unit <= range_unit[engine_image[turn]][walk_range[turn]];
    s1_offset <= walk_offset[turn];
    s1_position <= walk_position[turn];
    s1_end <= engine_end[turn];

    s2_engine <= s1_engine;
    s2_start <= s1_start;
    s2_unit <= s1_unit;
    s2_offset <= s1_offset;
    s2_position <= s1_position;
    s2_end <= s1_end;
    s2_range_end <= s1_offset + 26'(s1_length);
    s2_delta <= 24'(s1_position - s1_offset);
    s2_last_delta <= 24'(s1_end - 26'd1 - s1_offset);

    s3_engine <= s2_engine;
    s3_unit <= s2_unit;
    s3_offset <= s2_offset;
    s3_position <= s2_position;
    s3_range_end <= s2_range_end;
    s3_skip <= (s2_range_end <= s2_position);
    s3_has_end <= (s2_range_end >= s2_end);
    s3_piece_end <= (s2_range_end >= s2_end) ? s2_end : s2_range_end;
    s3_addr <= s2_start + s2_delta;
    s3_last_addr <= s2_start + s2_last_delta;
  end

  assign emit = s3_valid & (walk_mode[s3_engine] == W_EMIT) & ~s3_skip & piece_ready[s3_engine];

  always_comb begin
    piece_valid = '0;
    piece_valid[s3_engine] = emit;
  end

  assign piece_unit = s3_unit;
  assign piece_addr = s3_addr;
  assign piece_length = 24'(s3_piece_end - s3_position);
  assign piece_last = s3_has_end;

  always_comb begin
    find_all_done = 1'b1;
    for (int e = 0; e < NUM_ENGINES; e++)
      if (walk_mode[e] == W_FIND)
        find_all_done = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_mode <= '{default: W_DONE};
    end else if (state == S_PLAN && plan_step == 2'd3) begin
      for (int e = 0; e < NUM_ENGINES; e++) begin
        walk_mode[e] <= engine_used[e] ? W_FIND : W_DONE;
        walk_range[e] <= 4'd0;
        walk_offset[e] <= 26'd0;
        walk_position[e] <= engine_begin[e];
        start_found[e] <= 1'b0;
      end
    end else if (state == S_START) begin
      for (int e = 0; e < NUM_ENGINES; e++)
        if (walk_mode[e] == W_READY)
          walk_mode[e] <= W_EMIT;
    end else if (s3_valid) begin
      if (s3_skip) begin
        walk_range[s3_engine] <= walk_range[s3_engine] + 4'd1;
        walk_offset[s3_engine] <= s3_range_end;
      end else if (walk_mode[s3_engine] == W_FIND) begin
        if (!start_found[s3_engine]) begin
          start_found[s3_engine] <= 1'b1;
          start_range[s3_engine] <= walk_range[s3_engine];
          start_offset[s3_engine] <= s3_offset;
        end
        if (s3_has_end) begin
          seg_end_unit[s3_engine] <= s3_unit;
          seg_end_word[s3_engine] <= s3_last_addr[23:6];
          walk_mode[s3_engine] <= W_READY;
          if (start_found[s3_engine]) begin
            walk_range[s3_engine] <= start_range[s3_engine];
            walk_offset[s3_engine] <= start_offset[s3_engine];
          end
        end else begin
          walk_range[s3_engine] <= walk_range[s3_engine] + 4'd1;
          walk_offset[s3_engine] <= s3_range_end;
        end
      end else if (emit) begin
        walk_position[s3_engine] <= s3_piece_end;
        if (s3_has_end) begin
          walk_mode[s3_engine] <= W_DONE;
        end else begin
          walk_range[s3_engine] <= walk_range[s3_engine] + 4'd1;
          walk_offset[s3_engine] <= s3_range_end;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // SEQUENCE
  // ---------------------------------------------------------------------------
  logic all_done;

  always_comb begin
    all_done = 1'b1;
    for (int e = 0; e < NUM_ENGINES; e++)
      if (engine_used[e] && (!seg_done[e] || walk_mode[e] != W_DONE))
        all_done = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
      swap_busy <= 1'b0;
      swap_done <= 1'b0;
      seg_start <= '0;
    end else begin
      swap_done <= 1'b0;
      seg_start <= '0;
      case (state)
        S_IDLE: begin
          if (swap_start) begin
            state <= S_READ;
            swap_busy <= 1'b1;
          end
        end
        S_READ: begin
          if (requests_done && response_index == request_end + 5'd1)
            state <= S_SUM;
        end
        S_SUM: begin
          if (sum_index == 5'd15)
            state <= S_PLAN;
        end
        S_PLAN: begin
          if (plan_step == 2'd3)
            state <= S_FIND;
        end
        S_FIND: begin
          if (find_all_done) begin
            state <= S_START;
            for (int e = 0; e < NUM_ENGINES; e++)
              seg_start[e] <= (walk_mode[e] == W_READY);
          end
        end
        S_START: begin
          state <= S_RUN;
        end
        S_RUN: begin
          if (all_done)
            state <= S_FINISH;
        end
        default: begin
          if (fold_finished && !axi_write_busy && !snp_write_busy) begin
            state <= S_IDLE;
            swap_done <= 1'b1;
            swap_busy <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (swap_start) begin
      out_slot <= swap_out_slot;
      in_slot <= swap_in_slot;
      do_save <= swap_save;
      do_restore <= swap_restore;
    end
  end

  // Writes belong to the save alone, so a write error fails the save and a read error the restore.
  always_ff @(posedge clk) begin
    if (!rst_n || swap_start) begin
      write_error_seen <= 1'b0;
      read_error_seen <= 1'b0;
    end else begin
      if (axi_write_error)
        write_error_seen <= 1'b1;
      if (axi_read_error)
        read_error_seen <= 1'b1;
    end
  end

  assign swap_axi_error = write_error_seen | read_error_seen;
  assign swap_save_error = write_error_seen;

  // ---------------------------------------------------------------------------
  // CRC FOLD
  // ---------------------------------------------------------------------------
  // acc = acc * x^(8 * padded length) xor padded CRC, then acc * x^(-8 * padding), one length bit a cycle.
  typedef enum logic [2:0] {
    F_IDLE,
    F_SEGMENT,
    F_LENGTH,
    F_WAIT,
    F_NEXT,
    F_STORE
  } fold_t;

  fold_t       fold_state;
  logic        fold_image;
  logic [1:0]  fold_segment;
  logic [1:0]  fold_last_segment;
  logic [31:0] fold_acc;
  logic [31:0] fold_factor;
  logic        fold_multiply;
  logic [24:0] fold_bits;        // a segment is at most 16 MB
  logic [4:0]  fold_padding;
  logic [4:0]  fold_lowest;
  engine_t     fold_engine;
  logic [25:0] fold_length;
  logic        fold_active;
  logic        engines_started;

  assign fold_last_segment = overlap ? 2'(NUM_ENGINES / 2 - 1) : 2'(NUM_ENGINES - 1);
  assign fold_engine = (overlap && fold_image) ? engine_t'(fold_segment + 2'(NUM_ENGINES / 2)) : engine_t'(fold_segment);
  assign fold_length = engine_used[fold_engine] ? engine_end[fold_engine] - engine_begin[fold_engine] : 26'd0;
  assign fold_active = (state == S_FIND) || (state == S_START) || (state == S_RUN) || (state == S_FINISH);

  // An engine's done flag still holds the previous swap's until its segment starts, so no segment
  // CRC is taken before the engines have been started.
  assign engines_started = (state == S_RUN) || (state == S_FINISH);

  always_comb begin
    fold_lowest = 5'd0;
    for (int i = 24; i >= 0; i--)
      if (fold_bits[i])
        fold_lowest = 5'(i);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || swap_start) begin
      fold_state <= F_IDLE;
      fold_multiply <= 1'b0;
      fold_finished <= 1'b0;
    end else begin
      fold_multiply <= 1'b0;
      if (fold_multiply)
        fold_acc <= multiply_mod(fold_acc, fold_factor);
      case (fold_state)
        F_IDLE: begin
          if (fold_active && !fold_finished) begin
            fold_image <= ~do_save;
            fold_segment <= 2'd0;
            fold_acc <= CRC_INIT;
            fold_state <= F_SEGMENT;
          end
        end
        F_SEGMENT: begin
          fold_bits <= 25'((fold_length + 26'd31) & ~26'd31);
          fold_padding <= 5'(~fold_length[4:0] + 5'd1);
          fold_state <= F_LENGTH;
        end
        F_LENGTH: begin
          if (fold_bits != 25'd0) begin
            fold_factor <= LENGTH_POWER[fold_lowest];
            fold_multiply <= 1'b1;
            fold_bits[fold_lowest] <= 1'b0;
          end else begin
            fold_state <= F_WAIT;
          end
        end
        F_WAIT: begin
          if (!fold_multiply && engines_started && (!engine_used[fold_engine] || seg_done[fold_engine])) begin
            fold_acc <= fold_acc ^ (engine_used[fold_engine] ? seg_crc[fold_engine] : 32'd0);
            fold_factor <= PADDING_INVERSE[fold_padding];
            fold_multiply <= 1'b1;
            fold_state <= F_NEXT;
          end
        end
        F_NEXT: begin
          if (!fold_multiply) begin
            if (fold_segment == fold_last_segment) begin
              fold_state <= F_STORE;
            end else begin
              fold_segment <= fold_segment + 2'd1;
              fold_state <= F_SEGMENT;
            end
          end
        end
        default: begin
          if (fold_image) begin
            swap_restore_crc <= ~fold_acc;
            swap_restore_crc_ok <= (~fold_acc == expected_crc);
            fold_finished <= 1'b1;
            fold_state <= F_IDLE;
          end else begin
            swap_save_crc <= ~fold_acc;
            swap_save_len <= image_length[0];
            if (do_restore) begin
              fold_image <= 1'b1;
              fold_segment <= 2'd0;
              fold_acc <= CRC_INIT;
              fold_state <= F_SEGMENT;
            end else begin
              swap_restore_crc <= 32'd0;
              swap_restore_crc_ok <= 1'b1;
              fold_finished <= 1'b1;
              fold_state <= F_IDLE;
            end
          end
        end
      endcase
    end
  end

endmodule
