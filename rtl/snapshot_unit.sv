// Loop-counter snapshot, semaphore save and restore, and the loop-counter restore port.
module snapshot_unit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_open,
  input  logic         scan_en,

  // DRAIN PORT COUNTERS AND RESTORE PORT
  input  logic [255:0] drn_lc_mtx,
  input  logic [255:0] drn_lc_vec,
  input  logic [255:0] drn_lc_dma,
  input  logic         drn_lc_req_valid,
  input  logic [1:0]   drn_lc_req_unit,
  input  logic [2:0]   drn_lc_req_index,
  output logic         drn_lc_rsp_valid,
  output logic [31:0]  drn_lc_rsp_data,

  // SEQUENCER
  input  logic         freeze_pulse,
  input  logic         job_save,
  input  logic         job_restore,
  input  logic         job_descriptor,
  input  logic [4:0]   out_slot,
  input  logic [4:0]   in_slot,
  input  logic [31:0]  descriptor_crc,
  input  logic [25:0]  descriptor_length,
  output logic         job_done,

  // CONTEXT TABLE
  output logic         lc_req,           // also counted by the sequencer
  output logic [1:0]   lc_unit,
  output logic [2:0]   lc_index,
  input  logic [31:0]  lc_word,
  output logic         su_ctx_req,
  output logic [4:0]   su_ctx_slot,
  output logic [3:0]   su_ctx_row,
  output logic [127:0] su_ctx_data,
  input  logic         su_ctx_gnt,

  // SEMAPHORE SHADOW
  output logic         sem_access,
  output logic         sem_write,
  output logic [4:0]   sem_slot,
  output logic [2:0]   sem_pair,
  output logic [31:0]  sem_write_even,
  output logic [31:0]  sem_write_odd,
  input  logic         sem_read_valid,
  input  logic [31:0]  sem_read_even,
  input  logic [31:0]  sem_read_odd,

  // SNAPSHOT PORT CLIENT
  output logic         su_rd_valid,
  input  logic         su_rd_ready,
  output logic [1:0]   su_rd_unit,
  output logic [17:0]  su_rd_addr,
  input  logic         su_rsp_valid,
  input  logic [511:0] su_rsp_data,
  output logic         su_wr_valid,
  input  logic         su_wr_ready,
  output logic [1:0]   su_wr_unit,
  output logic [17:0]  su_wr_addr,
  output logic [511:0] su_wr_data,
  output logic [63:0]  su_wr_strb
);

  import tongs_pkg::*;

  typedef enum logic [2:0] {
    IDLE,
    ROWS,
    SEM_REQUEST,
    SEM_WAIT,
    SEM_STORE,
    SEM_FETCH,
    SEM_PUSH,
    DESCRIPTOR
  } state_t;

  state_t       state;
  logic [255:0] snapshot [3];
  logic [23:0]  snapshot_clk;
  logic [2:0]   step;                  // row or word pair in progress
  logic [2:0]   fetched;               // word pairs back from the shadow
  logic [511:0] buffer;
  logic [15:0]  buffer_clk;
  logic         lc_valid_a;
  logic         lc_valid_b;
  logic         lc_valid_c;
  logic         rsp_clk;
  logic [127:0] loop_row;
  logic         fetch_issue;           // shadow reads still to issue

  // SNAPSHOT FLOPS
  for (genvar g = 0; g < 24; g++) begin : g_snapshot
    clock_gate u_gate (
      .clk         (clk),
      .enable      (freeze_pulse),
      .test_enable (scan_en),
      .gated_clk   (snapshot_clk[g])
    );
  end

  for (genvar i = 0; i < 8; i++) begin : g_counter
    logic [31:0] matrix;
    logic [31:0] vector;
    logic [31:0] dma;

    always_ff @(posedge snapshot_clk[i]) begin
      matrix <= drn_lc_mtx[32*i +: 32];
    end

    always_ff @(posedge snapshot_clk[8+i]) begin
      vector <= drn_lc_vec[32*i +: 32];
    end

    always_ff @(posedge snapshot_clk[16+i]) begin
      dma <= drn_lc_dma[32*i +: 32];
    end

    assign snapshot[0][32*i +: 32] = matrix;
    assign snapshot[1][32*i +: 32] = vector;
    assign snapshot[2][32*i +: 32] = dma;
  end

  // RESTORE PORT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lc_req <= 1'b0;
      lc_valid_a <= 1'b0;
      lc_valid_b <= 1'b0;
      lc_valid_c <= 1'b0;
    end
    else begin
      lc_req <= drn_lc_req_valid & port_open;
      lc_valid_a <= lc_req;
      lc_valid_b <= lc_valid_a;
      lc_valid_c <= lc_valid_b;
    end
  end

  // Gated by the port-open flop itself, as the port's other outputs are, so that no response
  // leaves in the first closed cycle.
  assign drn_lc_rsp_valid = lc_valid_c & port_open;

  always_ff @(posedge clk) begin
    lc_unit <= drn_lc_req_unit;
    lc_index <= drn_lc_req_index;
  end

  clock_gate u_rsp_gate (
    .clk         (clk),
    .enable      (lc_valid_b | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    if (!rst_n) begin
      drn_lc_rsp_data <= 32'd0;
    end
    else begin
      drn_lc_rsp_data <= lc_word;
    end
  end

  // JOB SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= 3'd0;
      fetched <= 3'd0;
      fetch_issue <= 1'b0;
      job_done <= 1'b0;
    end
    else begin
      job_done <= 1'b0;
      case (state)
        IDLE: begin
          step <= 3'd0;
          fetched <= 3'd0;
          if (job_save) begin
            state <= ROWS;
          end
          else if (job_restore) begin
            state <= SEM_FETCH;
            fetch_issue <= 1'b1;
          end
          else if (job_descriptor) begin
            state <= DESCRIPTOR;
          end
        end

        ROWS: begin
          if (su_ctx_gnt) begin
            step <= step + 3'd1;
            if (step == 3'd5) begin
              state <= SEM_REQUEST;
            end
          end
        end

        SEM_REQUEST: begin
          step <= 3'd0;
          if (su_rd_ready) begin
            state <= SEM_WAIT;
          end
        end

        SEM_WAIT: begin
          if (su_rsp_valid) begin
            state <= SEM_STORE;
          end
        end

        SEM_STORE: begin
          step <= step + 3'd1;
          if (step == 3'd7) begin
            state <= IDLE;
            job_done <= 1'b1;
          end
        end

        SEM_FETCH: begin
          if (fetch_issue) begin
            step <= step + 3'd1;
            fetch_issue <= step != 3'd7;
          end
          if (sem_read_valid) begin
            fetched <= fetched + 3'd1;
            if (fetched == 3'd7) begin
              state <= SEM_PUSH;
            end
          end
        end

        SEM_PUSH: begin
          if (su_wr_ready) begin
            state <= IDLE;
            job_done <= 1'b1;
          end
        end

        DESCRIPTOR: begin
          if (su_ctx_gnt) begin
            state <= IDLE;
            job_done <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // CONTEXT TABLE WRITES
  assign loop_row = snapshot[step[2:1]][128*step[0] +: 128];

  assign su_ctx_req = (state == ROWS) | (state == DESCRIPTOR);
  assign su_ctx_slot = out_slot;
  assign su_ctx_row = (state == ROWS) ? {1'b0, step} : ROW_CRC;
  assign su_ctx_data = (state == ROWS) ? loop_row : {70'd0, descriptor_length, descriptor_crc};

  // SEMAPHORE SHADOW ACCESS
  assign sem_access = (state == SEM_STORE) | fetch_issue;
  assign sem_write = state == SEM_STORE;
  assign sem_slot = (state == SEM_STORE) ? out_slot : in_slot;
  assign sem_pair = step;
  assign sem_write_even = buffer[64*step +: 32];
  assign sem_write_odd = buffer[64*step+32 +: 32];

  // SEMAPHORE WORD BUFFER
  for (genvar g = 0; g < 16; g++) begin : g_buffer
    clock_gate u_gate (
      .clk         (clk),
      .enable      (((state == SEM_WAIT) & su_rsp_valid) | (sem_read_valid & (fetched == g[3:1]))),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk[g])
    );

    logic [31:0] word;

    always_ff @(posedge buffer_clk[g]) begin
      if (state == SEM_WAIT) begin
        word <= su_rsp_data[32*g +: 32];
      end
      else begin
        word <= g[0] ? sem_read_odd : sem_read_even;
      end
    end

    assign buffer[32*g +: 32] = word;
  end

  // SNAPSHOT PORT REQUESTS
  assign su_rd_valid = state == SEM_REQUEST;
  assign su_rd_unit = UNIT_SEM;
  assign su_rd_addr = 18'd0;
  assign su_wr_valid = state == SEM_PUSH;
  assign su_wr_unit = UNIT_SEM;
  assign su_wr_addr = 18'd0;
  assign su_wr_data = buffer;
  assign su_wr_strb = {64{1'b1}};

endmodule
