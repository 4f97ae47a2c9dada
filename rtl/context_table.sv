// Context table of 32 slots with slot-valid bits and a four-client arbiter.
module context_table (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // LOOP COUNTER RESTORE READS
  input  logic         lc_req,
  input  logic [1:0]   lc_unit,
  input  logic [2:0]   lc_index,
  input  logic [4:0]   lc_slot,
  output logic [31:0]  lc_word,           // two cycles after lc_req, to be registered by the user

  // SNAPSHOT UNIT WRITES
  input  logic         su_req,
  input  logic [4:0]   su_slot,
  input  logic [3:0]   su_row,
  input  logic [127:0] su_data,
  output logic         su_gnt,

  // SCHEDULER READS
  input  logic         ctx_rd_req,
  input  logic [4:0]   ctx_rd_slot,
  input  logic [3:0]   ctx_rd_row,
  output logic         ctx_rd_gnt,
  output logic         ctx_rd_valid,
  output logic [127:0] ctx_rd_data,       // also carries management read data

  // MANAGEMENT ACCESS
  input  logic         mgmt_req,
  input  logic         mgmt_write,
  input  logic [4:0]   mgmt_slot,
  input  logic [3:0]   mgmt_row,
  input  logic [127:0] mgmt_wdata,
  output logic         mgmt_gnt,
  output logic         mgmt_rd_valid,
  input  logic         mgmt_clear,
  input  logic [4:0]   mgmt_clear_slot,
  input  logic         invalidate,
  input  logic [4:0]   invalidate_slot,

  output logic [31:0]  slot_valid,
  output logic         sem_discard,       // the semaphore shadow of the slot no longer applies
  output logic [4:0]   sem_discard_slot
);

  logic         lc_access;
  logic [4:0]   slot;
  logic [3:0]   row;
  logic         access;
  logic         write;
  logic [127:0] wdata;
  logic [7:0]   lc_select;
  logic         ram_ce0;
  logic         ram_ce1;
  logic         ram_we;
  logic [7:0]   ram_addr;
  logic [127:0] ram_wdata;
  logic         wdata_clk;
  logic [127:0] rdata0;
  logic [127:0] rdata1;
  logic         read_sched_a;
  logic         read_sched_b;
  logic         read_mgmt_a;
  logic         read_mgmt_b;
  logic         read_bank_a;
  logic         read_bank_b;
  logic [7:0]   lc_select_a;
  logic [7:0]   lc_select_b;
  logic         row_clk;
  logic         row_valid_set;

  // ARBITRATION
  assign lc_access = lc_req & (lc_unit != 2'd3);
  assign su_gnt = su_req & ~lc_access;
  assign ctx_rd_gnt = ctx_rd_req & ~lc_access & ~su_req;
  assign mgmt_gnt = mgmt_req & ~lc_access & ~su_req & ~ctx_rd_req;

  always_comb begin
    if (lc_access) begin
      slot = lc_slot;
      row = {1'b0, lc_unit, lc_index[2]};
    end
    else if (su_req) begin
      slot = su_slot;
      row = su_row;
    end
    else if (ctx_rd_req) begin
      slot = ctx_rd_slot;
      row = ctx_rd_row;
    end
    else begin
      slot = mgmt_slot;
      row = mgmt_row;
    end
  end

  assign access = lc_access | su_req | ctx_rd_req | mgmt_req;
  assign write = ~lc_access & (su_req | (~ctx_rd_req & mgmt_req & mgmt_write));
  assign wdata = su_req ? su_data : mgmt_wdata;

  // Index bit 2 picks the bank, bits 1:0 the column
  for (genvar k = 0; k < 8; k++) begin : g_lc_select
    assign lc_select[k] = lc_access & (lc_index == k[2:0]);
  end

  // MACRO INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce0 <= 1'b0;
      ram_ce1 <= 1'b0;
      ram_we <= 1'b0;
    end
    else begin
      ram_ce0 <= access & ~row[0];
      ram_ce1 <= access & row[0];
      ram_we <= write;
    end
  end

  always_ff @(posedge clk) begin
    ram_addr <= {slot, row[3:1]};
  end

  clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    ram_wdata <= wdata;
  end

  // MACROS
  ctx_ram u_ram0 (
    .clk   (clk),
    .ce    (ram_ce0),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (rdata0)
  );

  ctx_ram u_ram1 (
    .clk   (clk),
    .ce    (ram_ce1),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (rdata1)
  );

  // READ PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_sched_a <= 1'b0;
      read_sched_b <= 1'b0;
      read_mgmt_a <= 1'b0;
      read_mgmt_b <= 1'b0;
      lc_select_a <= 8'd0;
      lc_select_b <= 8'd0;
      ctx_rd_valid <= 1'b0;
      mgmt_rd_valid <= 1'b0;
    end
    else begin
      read_sched_a <= ctx_rd_gnt;
      read_sched_b <= read_sched_a;
      read_mgmt_a <= mgmt_gnt & ~mgmt_write;
      read_mgmt_b <= read_mgmt_a;
      lc_select_a <= lc_select;
      lc_select_b <= lc_select_a;
      ctx_rd_valid <= read_sched_b;
      mgmt_rd_valid <= read_mgmt_b;
    end
  end

  always_ff @(posedge clk) begin
    read_bank_a <= row[0];
    read_bank_b <= read_bank_a;
  end

  // ROW OUTPUT REGISTER
  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (read_sched_b | read_mgmt_b),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    ctx_rd_data <= read_bank_b ? rdata1 : rdata0;
  end

  // Loop-counter word leaves as one AND-OR select level; the restore port registers it.
  always_comb begin
    lc_word = 32'd0;
    for (int k = 0; k < 4; k++) begin
      lc_word = lc_word | ({32{lc_select_b[k]}} & rdata0[32*k +: 32]) | ({32{lc_select_b[k+4]}} & rdata1[32*k +: 32]);
    end
  end

  // SEMAPHORE SHADOW DISCARD
  assign sem_discard = (mgmt_gnt & mgmt_write & (mgmt_row == 4'd7)) | mgmt_clear;
  assign sem_discard_slot = mgmt_clear ? mgmt_clear_slot : mgmt_slot;

  // SLOT VALID BITS
  assign row_valid_set = write & (row == 4'd7);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 32'd0;
    end
    else begin
      if (row_valid_set) begin
        slot_valid[slot] <= 1'b1;
      end
      if (mgmt_clear) begin
        slot_valid[mgmt_clear_slot] <= 1'b0;
      end
      if (invalidate) begin
        slot_valid[invalidate_slot] <= 1'b0;
      end
    end
  end

endmodule
