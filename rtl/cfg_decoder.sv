// Command packet decoder and status packet writer.
module cfg_decoder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush,            // core-side FIFO halves held in reset
  input  logic         link_reset,       // the management domain was reset
  input  logic         scan_en,

  // COMMAND FIFO READER
  input  logic         cmd_valid,
  input  logic [63:0]  cmd_data,
  input  logic         cmd_last,
  output logic         cmd_pop,

  // RESPONSE FIFO WRITER
  output logic         rsp_push,
  output logic [63:0]  rsp_data,
  output logic         rsp_last,
  input  logic         rsp_full,
  input  logic [3:0]   rsp_pointer,
  input  logic [3:0]   rsp_read_pointer,
  input  logic [3:0]   returned_gray,    // flits whose tx credit came back, management domain

  // SEQUENCER
  output logic         preempt_start,
  output logic [4:0]   preempt_out_slot,
  output logic [4:0]   preempt_in_slot,
  output logic         preempt_save,
  output logic         preempt_restore,
  output logic         preempt_hold,
  output logic         resume_start,
  input  logic         busy,
  input  logic         swap_running,
  input  logic         fetch_pending,
  input  logic         frozen,
  input  logic         tenant_valid,
  input  logic [4:0]   current_slot,
  input  logic [4:0]   active_out_slot,
  input  logic [4:0]   active_in_slot,
  input  logic         active_save,
  input  logic         active_restore,
  input  logic         complete,
  input  logic [3:0]   complete_code,
  input  logic [31:0]  complete_crc,

  // CONTEXT TABLE
  output logic         mgmt_req,
  output logic         mgmt_write,
  output logic [4:0]   mgmt_slot,
  output logic [3:0]   mgmt_row,
  output logic [127:0] mgmt_wdata,
  input  logic         mgmt_gnt,
  input  logic         mgmt_rd_valid,
  input  logic [127:0] ctx_rd_data,
  output logic         mgmt_clear,
  output logic [4:0]   mgmt_clear_slot,
  input  logic [31:0]  slot_valid
);

  import tongs_pkg::*;

  typedef enum logic [1:0] {
    COLLECT,
    EXECUTE,
    ACCESS,
    READ_WAIT
  } phase_t;

  typedef enum logic [1:0] {
    KIND_PLAIN,
    KIND_ROW,
    KIND_COMPLETION
  } kind_t;

  // Status queue entry: kind, tag, code, state after the command and row data of a CTX_READ
  typedef struct packed {
    kind_t        kind;
    logic [7:0]   tag;
    logic [3:0]   code;
    logic [4:0]   slot;
    logic         frozen;
    logic         tenant_valid;
    logic [127:0] row;
  } entry_t;

  phase_t       phase;
  logic [1:0]   flit_count;            // flits of the command taken so far, saturating
  logic [3:0]   opcode;
  logic [7:0]   tag;
  logic [4:0]   slot_a;
  logic [4:0]   slot_b;
  logic         save_flag;
  logic         restore_flag;
  logic         hold_flag;
  logic [63:0]  data_low;
  logic [63:0]  data_high;
  logic         data_low_clk;
  logic         data_high_clk;
  logic [2:0]   length;

  logic         known;
  logic         length_ok;
  logic         slot_in_use;
  logic         preempt_accept;
  logic [3:0]   preempt_code;
  logic         enqueue;
  entry_t       enqueue_entry;
  logic         stall;

  entry_t       queue [4];
  logic [3:0]   queue_clk;
  logic [2:0]   queue_write;
  logic [2:0]   queue_read;
  logic         queue_full;
  logic         queue_empty;
  entry_t       head;

  logic         sending;
  logic         send_completion;       // the packet in progress is a completion status
  logic         send_from_queue;
  logic [1:0]   send_flit;
  logic         send_row;
  logic         send_done;
  logic         start_replay;
  logic         start_completion;
  logic         start_queue;
  logic         park;
  logic         core_reset_flag;
  logic         link_reset_flag;
  logic [7:0]   send_tag;
  logic [3:0]   send_code;
  logic [31:0]  send_crc;
  logic [4:0]   send_slot;
  logic         send_frozen;
  logic         send_tenant_valid;

  logic [7:0]   held_tag;
  logic [3:0]   held_code;
  logic [31:0]  held_crc;
  logic [4:0]   held_slot;
  logic         held_frozen;
  logic         held_tenant_valid;
  logic         completion_ready;      // completion arrived, not yet written
  logic         completion_parked;     // its marker has left the queue, so later statuses may pass it
  logic         held_unconfirmed;      // completion written, credit of its last flit not yet back
  logic         held_launched;         // its last flit has left the response FIFO
  logic         held_returned;
  logic [3:0]   launched_distance;     // read pointer past the target
  logic [3:0]   returned_distance;     // returned count past the target
  logic         replay_pending;
  logic [3:0]   held_target;
  logic [3:0]   returned_synced;
  logic [3:0]   returned_pointer;

  // COMMAND COLLECTION
  // The reader half's pointers mean nothing while it is flushed
  assign cmd_pop = rst_n & (phase == COLLECT) & cmd_valid & ~flush;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      flit_count <= 2'd0;
    end
    else if (cmd_pop) begin
      if (cmd_last) begin
        flit_count <= 2'd0;
      end
      else if (flit_count != 2'd3) begin
        flit_count <= flit_count + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_pop && flit_count == 2'd0) begin
      opcode <= cmd_data[63:60];
      tag <= cmd_data[59:52];
      slot_a <= cmd_data[51:47];
      slot_b <= cmd_data[46:42];
      save_flag <= cmd_data[41];
      restore_flag <= cmd_data[40];
      hold_flag <= cmd_data[39];
    end
    if (cmd_pop && cmd_last) begin
      length <= {1'b0, flit_count} + 3'd1;
    end
  end

  clock_gate u_data_low_gate (
    .clk         (clk),
    .enable      (cmd_pop & (flit_count == 2'd1)),
    .test_enable (scan_en),
    .gated_clk   (data_low_clk)
  );

  clock_gate u_data_high_gate (
    .clk         (clk),
    .enable      (cmd_pop & (flit_count == 2'd2)),
    .test_enable (scan_en),
    .gated_clk   (data_high_clk)
  );

  always_ff @(posedge data_low_clk) begin
    data_low <= cmd_data;
  end

  always_ff @(posedge data_high_clk) begin
    data_high <= cmd_data;
  end

  // DECODE
  assign known = (opcode >= OP_CTX_WRITE) && (opcode <= OP_QUERY);
  assign length_ok = (opcode == OP_CTX_WRITE) ? (length == 3'd3) : (length == 3'd1);
  assign slot_in_use = swap_running & ((active_save & (slot_a == active_out_slot)) | (active_restore & (slot_a == active_in_slot)));

  // PREEMPT CHECKS
  // A save while frozen is refused: the snapshot flops still hold the counters of the last freeze,
  // not those of the restored tenant that was held.
  always_comb begin
    preempt_accept = 1'b0;
    preempt_code = ST_REFUSED;
    if (busy || fetch_pending) begin
      preempt_code = ST_BUSY;
    end
    else if (!save_flag && !restore_flag) begin
      preempt_code = ST_REFUSED;
    end
    else if (restore_flag && !slot_valid[slot_b]) begin
      preempt_code = ST_BAD_SLOT;
    end
    else if (save_flag && (!tenant_valid || frozen)) begin
      preempt_code = ST_REFUSED;
    end
    else if (save_flag && restore_flag && slot_a == slot_b) begin
      preempt_code = ST_REFUSED;
    end
    else begin
      preempt_accept = 1'b1;
    end
  end

  // A PREEMPT waits until the tx credit of the last flit of the previous completion status is back,
  // because only one completion is kept for replay.
  assign stall = queue_full | ((opcode == OP_PREEMPT) & (completion_ready | held_unconfirmed | replay_pending));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= COLLECT;
      preempt_start <= 1'b0;
      resume_start <= 1'b0;
      mgmt_req <= 1'b0;
      mgmt_clear <= 1'b0;
    end
    else begin
      preempt_start <= 1'b0;
      resume_start <= 1'b0;
      mgmt_clear <= 1'b0;
      case (phase)
        COLLECT: begin
          if (cmd_pop && cmd_last) begin
            phase <= EXECUTE;
          end
        end

        EXECUTE: begin
          if (!stall) begin
            phase <= COLLECT;
            if (known && length_ok) begin
              case (opcode)
                OP_CTX_WRITE: begin
                  if (!slot_in_use) begin
                    phase <= ACCESS;
                    mgmt_req <= 1'b1;
                  end
                end

                OP_CTX_READ: begin
                  phase <= ACCESS;
                  mgmt_req <= 1'b1;
                end

                OP_PREEMPT: begin
                  preempt_start <= preempt_accept;
                end

                OP_RESUME: begin
                  resume_start <= frozen & tenant_valid & ~busy;
                end

                OP_CLEAR: begin
                  mgmt_clear <= ~slot_in_use;
                end

                default: begin
                end
              endcase
            end
          end
        end

        ACCESS: begin
          if (mgmt_gnt) begin
            mgmt_req <= 1'b0;
            phase <= (opcode == OP_CTX_READ) ? READ_WAIT : COLLECT;
          end
        end

        READ_WAIT: begin
          if (mgmt_rd_valid) begin
            phase <= COLLECT;
          end
        end

        default: begin
          phase <= COLLECT;
        end
      endcase
    end
  end

  assign preempt_out_slot = slot_a;
  assign preempt_in_slot = slot_b;
  assign preempt_save = save_flag;
  assign preempt_restore = restore_flag;
  assign preempt_hold = hold_flag;

  // CONTEXT TABLE REQUESTS
  assign mgmt_write = opcode == OP_CTX_WRITE;
  assign mgmt_slot = slot_a;
  assign mgmt_row = slot_b[3:0];
  assign mgmt_wdata = {data_high, data_low};
  assign mgmt_clear_slot = slot_a;

  // STATUS OF EACH COMMAND
  always_comb begin
    enqueue = 1'b0;
    enqueue_entry.kind = KIND_PLAIN;
    enqueue_entry.tag = tag;
    enqueue_entry.code = ST_OK;
    enqueue_entry.slot = current_slot;
    enqueue_entry.frozen = frozen;
    enqueue_entry.tenant_valid = tenant_valid;
    enqueue_entry.row = ctx_rd_data;
    if (phase == EXECUTE && !stall) begin
      enqueue = 1'b1;
      if (!known) begin
        enqueue_entry.code = ST_BAD_OPCODE;
      end
      else if (!length_ok) begin
        enqueue_entry.code = ST_BAD_LENGTH;
      end
      else begin
        case (opcode)
          OP_CTX_WRITE: begin
            enqueue = slot_in_use;
            enqueue_entry.code = ST_BUSY;
          end

          OP_CTX_READ: begin
            enqueue = 1'b0;
          end

          OP_PREEMPT: begin
            enqueue_entry.code = preempt_code;
            if (preempt_accept) begin
              enqueue_entry.kind = KIND_COMPLETION;
            end
          end

          // The release follows in the next cycle, so an accepted RESUME reports it already.
          OP_RESUME: begin
            if (!frozen || !tenant_valid || busy) begin
              enqueue_entry.code = ST_REFUSED;
            end
            else begin
              enqueue_entry.frozen = 1'b0;
            end
          end

          OP_CLEAR: begin
            if (slot_in_use) begin
              enqueue_entry.code = ST_BUSY;
            end
          end

          default: begin
          end
        endcase
      end
    end
    else if (phase == ACCESS && mgmt_gnt && opcode == OP_CTX_WRITE) begin
      enqueue = 1'b1;
    end
    else if (phase == READ_WAIT && mgmt_rd_valid) begin
      enqueue = 1'b1;
      enqueue_entry.kind = KIND_ROW;
    end
  end

  // STATUS QUEUE
  assign queue_full = (queue_write ^ queue_read) == 3'b100;
  assign queue_empty = queue_write == queue_read;
  assign head = queue[queue_read[1:0]];

  for (genvar i = 0; i < 4; i++) begin : g_queue
    clock_gate u_gate (
      .clk         (clk),
      .enable      (enqueue & (queue_write[1:0] == i[1:0])),
      .test_enable (scan_en),
      .gated_clk   (queue_clk[i])
    );

    entry_t stored;

    always_ff @(posedge queue_clk[i]) begin
      stored <= enqueue_entry;
    end

    assign queue[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= 3'd0;
      queue_read <= 3'd0;
    end
    else begin
      if (enqueue) begin
        queue_write <= queue_write + 3'd1;
      end
      if ((send_done && send_from_queue) || park) begin
        queue_read <= queue_read + 3'd1;
      end
    end
  end

  // STATUS PACKET WRITER
  // A completion marker leaves the queue as soon as it reaches the head, so it keeps its place
  // behind earlier statuses without holding back later ones while its swap runs. Left at the head,
  // it would fill the queue and hold the commands behind it until the swap had ended.
  assign park = ~sending & ~queue_empty & (head.kind == KIND_COMPLETION);
  assign start_replay = replay_pending;
  assign start_completion = ~replay_pending & completion_parked & completion_ready;
  assign start_queue = ~replay_pending & ~start_completion & ~queue_empty & (head.kind != KIND_COMPLETION);
  assign send_done = sending & rsp_push & rsp_last;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      sending <= 1'b0;
      send_flit <= 2'd0;
    end
    else if (!sending) begin
      if (start_replay || start_completion || start_queue) begin
        sending <= 1'b1;
        send_completion <= start_replay | start_completion;
        send_from_queue <= start_queue;
        send_row <= start_queue & (head.kind == KIND_ROW);
      end
    end
    else if (rsp_push) begin
      send_flit <= send_flit + 2'd1;
      if (rsp_last) begin
        sending <= 1'b0;
        send_flit <= 2'd0;
      end
    end
  end

  assign send_tag = send_completion ? held_tag : head.tag;
  assign send_code = send_completion ? held_code : head.code;
  assign send_crc = send_completion ? held_crc : 32'd0;
  assign send_slot = send_completion ? held_slot : head.slot;
  assign send_frozen = send_completion ? held_frozen : head.frozen;
  assign send_tenant_valid = send_completion ? held_tenant_valid : head.tenant_valid;

  assign rsp_push = sending & ~rsp_full & ~flush;
  assign rsp_last = send_flit == (send_row ? 2'd2 : 2'd1);

  always_comb begin
    case (send_flit)
      2'd0: rsp_data = {OP_STATUS, send_tag, send_code, core_reset_flag, link_reset_flag, send_slot, send_frozen, send_tenant_valid, 39'd0};
      2'd1: rsp_data = send_row ? head.row[63:0] : {32'd0, send_crc};
      default: rsp_data = head.row[127:64];
    endcase
  end

  // RESET FLAGS
  // Both flags go with the first status that enters the response FIFO after their reset, a repeated
  // completion included. A core reset leaves a pending LINK_RST in place.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_reset_flag <= 1'b1;
    end
    else if (send_done) begin
      core_reset_flag <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (link_reset) begin
      link_reset_flag <= 1'b1;
    end
    else if (rst_n && send_done) begin
      link_reset_flag <= 1'b0;
    end
  end

  // RETURNED COUNT
  sync_cell #(
    .WIDTH (4)
  ) u_returned_sync (
    .clk (clk),
    .d   (returned_gray),
    .q   (returned_synced)
  );

  assign returned_pointer = returned_synced ^ (returned_synced >> 1) ^ (returned_synced >> 2) ^ (returned_synced >> 3);

  // HELD COMPLETION
  // The completion stays here until the tx credit of its last flit is back, and a reset of the
  // management side before that sends it again. The returned count can trail the target by 16
  // while the response FIFO is full, so it is compared only after the read pointer has reached
  // the target. A count 0 to 7 past the target is taken as reached and one 1 to 8 short of it as
  // not yet, so a sample that misses the cycle on the target still decides right.
  assign launched_distance = rsp_read_pointer - held_target;
  assign returned_distance = returned_pointer - held_target;
  assign held_returned = held_launched & ~returned_distance[3];

  always_ff @(posedge clk) begin
    if (complete) begin
      held_code <= complete_code;
      held_crc <= complete_crc;
      held_slot <= current_slot;
      held_frozen <= frozen;
      held_tenant_valid <= tenant_valid;
    end
    if (park) begin
      held_tag <= head.tag;
    end
    if (send_done && send_completion) begin
      held_target <= rsp_pointer + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      completion_ready <= 1'b0;
      completion_parked <= 1'b0;
      held_unconfirmed <= 1'b0;
      held_launched <= 1'b0;
      replay_pending <= 1'b0;
    end
    else begin
      if (complete) begin
        completion_ready <= 1'b1;
      end
      if (park) begin
        completion_parked <= 1'b1;
      end
      // A credit that came back before the management port closed may show in the first flush
      // cycle. The count is still good then, so it wins over the replay.
      if (send_done && send_completion) begin
        completion_ready <= 1'b0;
        completion_parked <= 1'b0;
        held_unconfirmed <= 1'b1;
        held_launched <= 1'b0;
        replay_pending <= 1'b0;
      end
      else if (held_unconfirmed && !replay_pending && held_returned) begin
        held_unconfirmed <= 1'b0;
      end
      else if (flush && held_unconfirmed) begin
        replay_pending <= 1'b1;
      end
      else if (held_unconfirmed && !replay_pending && !launched_distance[3]) begin
        held_launched <= 1'b1;
      end
    end
  end

endmodule
