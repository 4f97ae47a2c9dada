// Preemption and context-switch engine of one compute cluster.
module tongs_cse
  import tongs_pkg::*;
#(
  parameter int NUM_ENGINES = 4
) (
  // CLOCKS AND RESETS
  input  logic         clk_core,
  input  logic         clk_mgmt,
  input  logic         rst_core_n,
  input  logic         rst_mgmt_n,

  // AXI4 MANAGER
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [3:0]   axi_awid,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic [3:0]   axi_awcache,
  output logic [2:0]   axi_awprot,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [511:0] axi_wdata,
  output logic [63:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [3:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [3:0]   axi_arid,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic [3:0]   axi_arcache,
  output logic [2:0]   axi_arprot,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [3:0]   axi_rid,
  input  logic [511:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  // SNAPSHOT PORTS
  output logic         snp_rd_req_valid,
  input  logic         snp_rd_req_ready,
  output logic [1:0]   snp_rd_req_unit,
  output logic [17:0]  snp_rd_req_addr,
  output logic [2:0]   snp_rd_req_tag,
  input  logic         snp_rd_rsp_valid,
  output logic         snp_rd_rsp_ready,
  input  logic [2:0]   snp_rd_rsp_tag,
  input  logic [511:0] snp_rd_rsp_data,
  output logic         snp_wr_valid,
  input  logic         snp_wr_ready,
  output logic [1:0]   snp_wr_unit,
  output logic [17:0]  snp_wr_addr,
  output logic [511:0] snp_wr_data,
  output logic [63:0]  snp_wr_strb,

  // DRAIN HANDSHAKES
  output logic         drn_issue_req,
  input  logic         drn_issue_ack,
  output logic         drn_mtx_req,
  input  logic         drn_mtx_ack,
  output logic         drn_vec_req,
  input  logic         drn_vec_ack,
  output logic         drn_dma_ld_req,
  input  logic         drn_dma_ld_ack,
  output logic         drn_dma_st_req,
  input  logic         drn_dma_st_ack,
  output logic         drn_freeze,
  input  logic [255:0] drn_lc_mtx,
  input  logic [255:0] drn_lc_vec,
  input  logic [255:0] drn_lc_dma,
  input  logic         drn_lc_req_valid,
  input  logic [1:0]   drn_lc_req_unit,
  input  logic [2:0]   drn_lc_req_index,
  output logic         drn_lc_rsp_valid,
  output logic [31:0]  drn_lc_rsp_data,

  // MANAGEMENT LINK
  input  logic         mgmt_rx_valid,
  input  logic [63:0]  mgmt_rx_data,
  input  logic         mgmt_rx_last,
  output logic         mgmt_rx_credit,
  output logic         mgmt_tx_valid,
  output logic [63:0]  mgmt_tx_data,
  output logic         mgmt_tx_last,
  input  logic         mgmt_tx_credit,

  // SCAN
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Chains are stitched in the layout flow, which rewires these outputs.
  assign scan_out = 16'd0;

  // RESET TREES
  localparam int CORE_UNITS = 8 + NUM_ENGINES;
  localparam int RST_DECODER   = 0;
  localparam int RST_SEQUENCER = 1;
  localparam int RST_SNAPSHOT  = 2;
  localparam int RST_CTX       = 3;
  localparam int RST_SEM       = 4;
  localparam int RST_SCHEDULER = 5;
  localparam int RST_AXI       = 6;
  localparam int RST_SNP_PORT  = 7;
  localparam int RST_ENGINE    = 8;

  logic [CORE_UNITS-1:0] core_rst_n;
  logic [0:0]            mgmt_rst_n;
  logic core_port_open;
  logic mgmt_port_open;
  logic core_cause;
  logic core_flushed;
  logic core_flush;
  logic core_link_reset;
  logic mgmt_cause;
  logic mgmt_flushed;
  logic mgmt_flush;
  logic mgmt_partner_reset;
  logic tx_busy;

  reset_tree #(
    .UNITS (CORE_UNITS)
  ) u_core_reset (
    .clk             (clk_core),
    .rst_in_n        (rst_core_n),
    .partner_cause   (mgmt_cause),
    .partner_flushed (mgmt_flushed),
    .flush_defer     (1'b0),
    .unit_rst_n      (core_rst_n),
    .port_open       (core_port_open),
    .cause           (core_cause),
    .flushed         (core_flushed),
    .flush           (core_flush),
    .partner_reset   (core_link_reset)
  );

  reset_tree #(
    .UNITS (1)
  ) u_mgmt_reset (
    .clk             (clk_mgmt),
    .rst_in_n        (rst_mgmt_n),
    .partner_cause   (core_cause),
    .partner_flushed (core_flushed),
    .flush_defer     (tx_busy),
    .unit_rst_n      (mgmt_rst_n),
    .port_open       (mgmt_port_open),
    .cause           (mgmt_cause),
    .flushed         (mgmt_flushed),
    .flush           (mgmt_flush),
    .partner_reset   (mgmt_partner_reset)
  );

  // COMMAND AND RESPONSE FIFOS
  logic        cmd_push;
  logic        cmd_push_last;
  logic [63:0] cmd_push_data;
  logic [3:0]  cmd_pointer;
  logic [3:0]  cmd_read_pointer;
  logic        cmd_full;
  logic        cmd_valid;
  logic        cmd_last;
  logic        cmd_last_next;
  logic        cmd_pop;
  logic [63:0] cmd_data;
  logic        rsp_push;
  logic        rsp_push_last;
  logic [63:0] rsp_push_data;
  logic        rsp_full;
  logic [3:0]  rsp_pointer;
  logic [3:0]  rsp_read_pointer;
  logic        rsp_valid;
  logic        rsp_last;
  logic        rsp_last_next;
  logic        rsp_pop;
  logic [63:0] rsp_data;
  logic [3:0]  returned_gray;

  cdc_fifo u_cmd_fifo (
    .scan_en         (scan_en),
    .wr_clk          (clk_mgmt),
    .wr_flush        (mgmt_flush),
    .wr_push         (cmd_push),
    .wr_data         (cmd_push_data),
    .wr_last         (cmd_push_last),
    .wr_full         (cmd_full),
    .wr_pointer      (cmd_pointer),
    .wr_read_pointer (cmd_read_pointer),
    .rd_clk          (clk_core),
    .rd_flush        (core_flush),
    .rd_valid        (cmd_valid),
    .rd_data         (cmd_data),
    .rd_last         (cmd_last),
    .rd_last_next    (cmd_last_next),
    .rd_pop          (cmd_pop)
  );

  cdc_fifo u_rsp_fifo (
    .scan_en         (scan_en),
    .wr_clk          (clk_core),
    .wr_flush        (core_flush),
    .wr_push         (rsp_push),
    .wr_data         (rsp_push_data),
    .wr_last         (rsp_push_last),
    .wr_full         (rsp_full),
    .wr_pointer      (rsp_pointer),
    .wr_read_pointer (rsp_read_pointer),
    .rd_clk          (clk_mgmt),
    .rd_flush        (mgmt_flush),
    .rd_valid        (rsp_valid),
    .rd_data         (rsp_data),
    .rd_last         (rsp_last),
    .rd_last_next    (rsp_last_next),
    .rd_pop          (rsp_pop)
  );

  // MANAGEMENT LINK
  mgmt_link u_link (
    .clk              (clk_mgmt),
    .rst_n            (mgmt_rst_n[0]),
    .port_open        (mgmt_port_open),
    .flush            (mgmt_flush),
    .scan_en          (scan_en),
    .mgmt_rx_valid    (mgmt_rx_valid),
    .mgmt_rx_data     (mgmt_rx_data),
    .mgmt_rx_last     (mgmt_rx_last),
    .mgmt_rx_credit   (mgmt_rx_credit),
    .mgmt_tx_valid    (mgmt_tx_valid),
    .mgmt_tx_data     (mgmt_tx_data),
    .mgmt_tx_last     (mgmt_tx_last),
    .mgmt_tx_credit   (mgmt_tx_credit),
    .cmd_push         (cmd_push),
    .cmd_data         (cmd_push_data),
    .cmd_last         (cmd_push_last),
    .cmd_pointer      (cmd_pointer),
    .cmd_read_pointer (cmd_read_pointer),
    .rsp_valid        (rsp_valid),
    .rsp_data         (rsp_data),
    .rsp_last         (rsp_last),
    .rsp_last_next    (rsp_last_next),
    .rsp_pop          (rsp_pop),
    .returned_gray    (returned_gray),
    .tx_busy          (tx_busy)
  );

  // DECODER AND SEQUENCER
  logic         preempt_start;
  logic [4:0]   preempt_out_slot;
  logic [4:0]   preempt_in_slot;
  logic         preempt_save;
  logic         preempt_restore;
  logic         preempt_hold;
  logic         resume_start;
  logic         busy;
  logic         swap_running;
  logic         fetch_pending;
  logic         frozen;
  logic         tenant_valid;
  logic [4:0]   current_slot;
  logic [4:0]   active_out_slot;
  logic [4:0]   active_in_slot;
  logic         active_save;
  logic         active_restore;
  logic         complete;
  logic [3:0]   complete_code;
  logic [31:0]  complete_crc;
  logic         mgmt_req;
  logic         mgmt_write;
  logic [4:0]   mgmt_slot;
  logic [3:0]   mgmt_row;
  logic [127:0] mgmt_wdata;
  logic         mgmt_gnt;
  logic         mgmt_rd_valid;
  logic         mgmt_clear;
  logic [4:0]   mgmt_clear_slot;
  logic [31:0]  slot_valid;
  logic [127:0] ctx_rd_data;

  cfg_decoder u_decoder (
    .clk              (clk_core),
    .rst_n            (core_rst_n[RST_DECODER]),
    .flush            (core_flush),
    .link_reset       (core_link_reset),
    .scan_en          (scan_en),
    .cmd_valid        (cmd_valid),
    .cmd_data         (cmd_data),
    .cmd_last         (cmd_last),
    .cmd_pop          (cmd_pop),
    .rsp_push         (rsp_push),
    .rsp_data         (rsp_push_data),
    .rsp_last         (rsp_push_last),
    .rsp_full         (rsp_full),
    .rsp_pointer      (rsp_pointer),
    .rsp_read_pointer (rsp_read_pointer),
    .returned_gray    (returned_gray),
    .preempt_start    (preempt_start),
    .preempt_out_slot (preempt_out_slot),
    .preempt_in_slot  (preempt_in_slot),
    .preempt_save     (preempt_save),
    .preempt_restore  (preempt_restore),
    .preempt_hold     (preempt_hold),
    .resume_start     (resume_start),
    .busy             (busy),
    .swap_running     (swap_running),
    .fetch_pending    (fetch_pending),
    .frozen           (frozen),
    .tenant_valid     (tenant_valid),
    .current_slot     (current_slot),
    .active_out_slot  (active_out_slot),
    .active_in_slot   (active_in_slot),
    .active_save      (active_save),
    .active_restore   (active_restore),
    .complete         (complete),
    .complete_code    (complete_code),
    .complete_crc     (complete_crc),
    .mgmt_req         (mgmt_req),
    .mgmt_write       (mgmt_write),
    .mgmt_slot        (mgmt_slot),
    .mgmt_row         (mgmt_row),
    .mgmt_wdata       (mgmt_wdata),
    .mgmt_gnt         (mgmt_gnt),
    .mgmt_rd_valid    (mgmt_rd_valid),
    .ctx_rd_data      (ctx_rd_data),
    .mgmt_clear       (mgmt_clear),
    .mgmt_clear_slot  (mgmt_clear_slot),
    .slot_valid       (slot_valid)
  );

  logic         freeze_pulse;
  logic         job_save;
  logic         job_restore;
  logic         job_descriptor;
  logic         job_done;
  logic [31:0]  descriptor_crc;
  logic [25:0]  descriptor_length;
  logic         lc_req;
  logic [1:0]   lc_unit;
  logic [2:0]   lc_index;
  logic [31:0]  lc_word;
  logic         swap_start;
  logic [4:0]   swap_out_slot;
  logic [4:0]   swap_in_slot;
  logic         swap_save;
  logic         swap_restore;
  logic         swap_busy;
  logic         swap_done;
  logic [31:0]  swap_save_crc;
  logic [25:0]  swap_save_len;
  logic [31:0]  swap_restore_crc;
  logic         swap_restore_crc_ok;
  logic         swap_axi_error;
  logic         swap_save_error;
  logic         snp_write_busy;
  logic         invalidate;
  logic [4:0]   invalidate_slot;
  logic [4:0]   swap_active_out;
  logic [4:0]   swap_active_in;

  drain_sequencer u_sequencer (
    .clk                 (clk_core),
    .rst_n               (core_rst_n[RST_SEQUENCER]),
    .port_open           (core_port_open),
    .drn_issue_req       (drn_issue_req),
    .drn_issue_ack       (drn_issue_ack),
    .drn_mtx_req         (drn_mtx_req),
    .drn_mtx_ack         (drn_mtx_ack),
    .drn_vec_req         (drn_vec_req),
    .drn_vec_ack         (drn_vec_ack),
    .drn_dma_ld_req      (drn_dma_ld_req),
    .drn_dma_ld_ack      (drn_dma_ld_ack),
    .drn_dma_st_req      (drn_dma_st_req),
    .drn_dma_st_ack      (drn_dma_st_ack),
    .drn_freeze          (drn_freeze),
    .preempt_start       (preempt_start),
    .preempt_out_slot    (preempt_out_slot),
    .preempt_in_slot     (preempt_in_slot),
    .preempt_save        (preempt_save),
    .preempt_restore     (preempt_restore),
    .preempt_hold        (preempt_hold),
    .resume_start        (resume_start),
    .busy                (busy),
    .swap_running        (swap_running),
    .fetch_pending       (fetch_pending),
    .frozen              (frozen),
    .tenant_valid        (tenant_valid),
    .current_slot        (current_slot),
    .active_out_slot     (active_out_slot),
    .active_in_slot      (active_in_slot),
    .active_save         (active_save),
    .active_restore      (active_restore),
    .complete            (complete),
    .complete_code       (complete_code),
    .complete_crc        (complete_crc),
    .freeze_pulse        (freeze_pulse),
    .job_save            (job_save),
    .job_restore         (job_restore),
    .job_descriptor      (job_descriptor),
    .descriptor_crc      (descriptor_crc),
    .descriptor_length   (descriptor_length),
    .job_done            (job_done),
    .lc_req              (lc_req),
    .lc_unit             (lc_unit),
    .lc_index            (lc_index),
    .swap_start          (swap_start),
    .swap_out_slot       (swap_out_slot),
    .swap_in_slot        (swap_in_slot),
    .swap_save           (swap_save),
    .swap_restore        (swap_restore),
    .swap_done           (swap_done),
    .swap_save_crc       (swap_save_crc),
    .swap_save_len       (swap_save_len),
    .swap_restore_crc    (swap_restore_crc),
    .swap_restore_crc_ok (swap_restore_crc_ok),
    .swap_axi_error      (swap_axi_error),
    .swap_save_error     (swap_save_error),
    .snp_write_busy      (snp_write_busy),
    .invalidate          (invalidate),
    .invalidate_slot     (invalidate_slot)
  );

  // SNAPSHOT UNIT, CONTEXT TABLE AND SEMAPHORE SHADOW
  logic         su_ctx_req;
  logic         su_ctx_gnt;
  logic [4:0]   su_ctx_slot;
  logic [3:0]   su_ctx_row;
  logic [127:0] su_ctx_data;
  logic         sem_access;
  logic         sem_write;
  logic         sem_read_valid;
  logic [4:0]   sem_slot;
  logic [2:0]   sem_pair;
  logic [31:0]  sem_write_even;
  logic [31:0]  sem_write_odd;
  logic [31:0]  sem_read_even;
  logic [31:0]  sem_read_odd;
  logic         sem_discard;
  logic [4:0]   sem_discard_slot;
  logic         su_rd_valid;
  logic         su_rd_ready;
  logic [1:0]   su_rd_unit;
  logic [17:0]  su_rd_addr;
  logic         su_rsp_valid;
  logic [511:0] su_rsp_data;
  logic         su_wr_valid;
  logic         su_wr_ready;
  logic [1:0]   su_wr_unit;
  logic [17:0]  su_wr_addr;
  logic [511:0] su_wr_data;
  logic [63:0]  su_wr_strb;
  logic         ctx_rd_req;
  logic [4:0]   ctx_rd_slot;
  logic [3:0]   ctx_rd_row;
  logic         ctx_rd_gnt;
  logic         ctx_rd_valid;

  snapshot_unit u_snapshot (
    .clk               (clk_core),
    .rst_n             (core_rst_n[RST_SNAPSHOT]),
    .port_open         (core_port_open),
    .scan_en           (scan_en),
    .drn_lc_mtx        (drn_lc_mtx),
    .drn_lc_vec        (drn_lc_vec),
    .drn_lc_dma        (drn_lc_dma),
    .drn_lc_req_valid  (drn_lc_req_valid),
    .drn_lc_req_unit   (drn_lc_req_unit),
    .drn_lc_req_index  (drn_lc_req_index),
    .drn_lc_rsp_valid  (drn_lc_rsp_valid),
    .drn_lc_rsp_data   (drn_lc_rsp_data),
    .freeze_pulse      (freeze_pulse),
    .job_save          (job_save),
    .job_restore       (job_restore),
    .job_descriptor    (job_descriptor),
    .out_slot          (active_out_slot),
    .in_slot           (active_in_slot),
    .descriptor_crc    (descriptor_crc),
    .descriptor_length (descriptor_length),
    .job_done          (job_done),
    .lc_req            (lc_req),
    .lc_unit           (lc_unit),
    .lc_index          (lc_index),
    .lc_word           (lc_word),
    .su_ctx_req        (su_ctx_req),
    .su_ctx_slot       (su_ctx_slot),
    .su_ctx_row        (su_ctx_row),
    .su_ctx_data       (su_ctx_data),
    .su_ctx_gnt        (su_ctx_gnt),
    .sem_access        (sem_access),
    .sem_write         (sem_write),
    .sem_slot          (sem_slot),
    .sem_pair          (sem_pair),
    .sem_write_even    (sem_write_even),
    .sem_write_odd     (sem_write_odd),
    .sem_read_valid    (sem_read_valid),
    .sem_read_even     (sem_read_even),
    .sem_read_odd      (sem_read_odd),
    .su_rd_valid       (su_rd_valid),
    .su_rd_ready       (su_rd_ready),
    .su_rd_unit        (su_rd_unit),
    .su_rd_addr        (su_rd_addr),
    .su_rsp_valid      (su_rsp_valid),
    .su_rsp_data       (su_rsp_data),
    .su_wr_valid       (su_wr_valid),
    .su_wr_ready       (su_wr_ready),
    .su_wr_unit        (su_wr_unit),
    .su_wr_addr        (su_wr_addr),
    .su_wr_data        (su_wr_data),
    .su_wr_strb        (su_wr_strb)
  );

  context_table u_ctx (
    .clk             (clk_core),
    .rst_n           (core_rst_n[RST_CTX]),
    .scan_en         (scan_en),
    .lc_req          (lc_req),
    .lc_unit         (lc_unit),
    .lc_index        (lc_index),
    .lc_slot         (current_slot),
    .lc_word         (lc_word),
    .su_req          (su_ctx_req),
    .su_slot         (su_ctx_slot),
    .su_row          (su_ctx_row),
    .su_data         (su_ctx_data),
    .su_gnt          (su_ctx_gnt),
    .ctx_rd_req      (ctx_rd_req),
    .ctx_rd_slot     (ctx_rd_slot),
    .ctx_rd_row      (ctx_rd_row),
    .ctx_rd_gnt      (ctx_rd_gnt),
    .ctx_rd_valid    (ctx_rd_valid),
    .ctx_rd_data     (ctx_rd_data),
    .mgmt_req        (mgmt_req),
    .mgmt_write      (mgmt_write),
    .mgmt_slot       (mgmt_slot),
    .mgmt_row        (mgmt_row),
    .mgmt_wdata      (mgmt_wdata),
    .mgmt_gnt        (mgmt_gnt),
    .mgmt_rd_valid   (mgmt_rd_valid),
    .mgmt_clear      (mgmt_clear),
    .mgmt_clear_slot (mgmt_clear_slot),
    .invalidate      (invalidate),
    .invalidate_slot (invalidate_slot),
    .slot_valid      (slot_valid),
    .sem_discard     (sem_discard),
    .sem_discard_slot (sem_discard_slot)
  );

  sem_shadow u_sem (
    .clk        (clk_core),
    .rst_n      (core_rst_n[RST_SEM]),
    .access     (sem_access),
    .write      (sem_write),
    .slot       (sem_slot),
    .pair       (sem_pair),
    .write_even (sem_write_even),
    .write_odd  (sem_write_odd),
    .discard    (sem_discard),
    .discard_slot (sem_discard_slot),
    .read_valid (sem_read_valid),
    .read_even  (sem_read_even),
    .read_odd   (sem_read_odd)
  );

  // STREAM SCHEDULER
  logic [NUM_ENGINES-1:0]         seg_start;
  logic [NUM_ENGINES-1:0]         seg_save;
  logic [NUM_ENGINES-1:0][27:0]   seg_base;
  logic [NUM_ENGINES-1:0][25:0]   seg_length;
  logic [NUM_ENGINES-1:0][1:0]    seg_end_unit;
  logic [NUM_ENGINES-1:0][17:0]   seg_end_word;
  logic [NUM_ENGINES-1:0]         seg_done;
  logic [NUM_ENGINES-1:0][31:0]   seg_crc;
  logic [NUM_ENGINES-1:0]         piece_valid;
  logic [NUM_ENGINES-1:0]         piece_ready;
  logic [1:0]                     piece_unit;
  logic [23:0]                    piece_addr;
  logic [23:0]                    piece_length;
  logic                           piece_last;
  logic                           axi_write_busy;
  logic                           axi_write_error;
  logic                           axi_read_error;

  stream_scheduler #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_scheduler (
    .clk                 (clk_core),
    .rst_n               (core_rst_n[RST_SCHEDULER]),
    .scan_en             (scan_en),
    .swap_start          (swap_start),
    .swap_out_slot       (swap_out_slot),
    .swap_in_slot        (swap_in_slot),
    .swap_save           (swap_save),
    .swap_restore        (swap_restore),
    .swap_busy           (swap_busy),
    .swap_done           (swap_done),
    .swap_save_crc       (swap_save_crc),
    .swap_save_len       (swap_save_len),
    .swap_restore_crc    (swap_restore_crc),
    .swap_restore_crc_ok (swap_restore_crc_ok),
    .swap_axi_error      (swap_axi_error),
    .swap_save_error     (swap_save_error),
    .swap_active_out     (swap_active_out),
    .swap_active_in      (swap_active_in),
    .ctx_rd_req          (ctx_rd_req),
    .ctx_rd_slot         (ctx_rd_slot),
    .ctx_rd_row          (ctx_rd_row),
    .ctx_rd_gnt          (ctx_rd_gnt),
    .ctx_rd_valid        (ctx_rd_valid),
    .ctx_rd_data         (ctx_rd_data),
    .seg_start           (seg_start),
    .seg_save            (seg_save),
    .seg_base            (seg_base),
    .seg_length          (seg_length),
    .seg_end_unit        (seg_end_unit),
    .seg_end_word        (seg_end_word),
    .seg_done            (seg_done),
    .seg_crc             (seg_crc),
    .piece_valid         (piece_valid),
    .piece_ready         (piece_ready),
    .piece_unit          (piece_unit),
    .piece_addr          (piece_addr),
    .piece_length        (piece_length),
    .piece_last          (piece_last),
    .axi_write_busy      (axi_write_busy),
    .axi_write_error     (axi_write_error),
    .axi_read_error      (axi_read_error),
    .snp_write_busy      (snp_write_busy)
  );

  // STREAM ENGINES
  logic [NUM_ENGINES-1:0]         wm_active;
  logic [NUM_ENGINES-1:0][19:0]   wm_low;
  logic [NUM_ENGINES-1:0][19:0]   wm_high;
  logic [NUM_ENGINES-1:0]         aw_req;
  logic [NUM_ENGINES-1:0][39:0]   aw_req_addr;
  logic [NUM_ENGINES-1:0][1:0]    aw_req_len;
  logic [NUM_ENGINES-1:0]         aw_ack;
  logic [NUM_ENGINES-1:0]         w_go;
  logic [NUM_ENGINES-1:0]         w_issued;
  logic [NUM_ENGINES-1:0]         w_beat_valid;
  logic [NUM_ENGINES-1:0][511:0]  w_beat_data;
  logic [NUM_ENGINES-1:0][63:0]   w_beat_strb;
  logic [NUM_ENGINES-1:0]         w_beat_last;
  logic [NUM_ENGINES-1:0]         w_accept;
  logic [NUM_ENGINES-1:0]         ar_req;
  logic [NUM_ENGINES-1:0][39:0]   ar_req_addr;
  logic [NUM_ENGINES-1:0][1:0]    ar_req_len;
  logic [NUM_ENGINES-1:0]         ar_ack;
  logic [NUM_ENGINES-1:0]         r_beat_valid;
  logic [511:0]                   r_beat_data;
  logic [NUM_ENGINES-1:0]         engine_rd_valid;
  logic [NUM_ENGINES-1:0][1:0]    engine_rd_unit;
  logic [NUM_ENGINES-1:0][17:0]   engine_rd_addr;
  logic [NUM_ENGINES-1:0]         engine_rd_ack;
  logic [NUM_ENGINES-1:0]         engine_rsp_valid;
  logic [511:0]                   engine_rsp_data;
  logic [NUM_ENGINES-1:0]         engine_rsp_space;
  logic [NUM_ENGINES-1:0]         engine_wr_valid;
  logic [NUM_ENGINES-1:0][1:0]    engine_wr_unit;
  logic [NUM_ENGINES-1:0][17:0]   engine_wr_addr;
  logic [NUM_ENGINES-1:0][511:0]  engine_wr_data;
  logic [NUM_ENGINES-1:0][63:0]   engine_wr_strb;
  logic [NUM_ENGINES-1:0]         engine_wr_ack;

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_engine
    stream_engine #(
      .NUM_ENGINES (NUM_ENGINES)
    ) u_engine (
      .clk            (clk_core),
      .rst_n          (core_rst_n[RST_ENGINE + e]),
      .scan_en        (scan_en),
      .seg_start      (seg_start[e]),
      .seg_save       (seg_save[e]),
      .seg_base       (seg_base[e]),
      .seg_length     (seg_length[e]),
      .seg_end_unit   (seg_end_unit[e]),
      .seg_end_word   (seg_end_word[e]),
      .seg_done       (seg_done[e]),
      .seg_crc        (seg_crc[e]),
      .piece_valid    (piece_valid[e]),
      .piece_ready    (piece_ready[e]),
      .piece_unit     (piece_unit),
      .piece_addr     (piece_addr),
      .piece_length   (piece_length),
      .piece_last     (piece_last),
      .wm_active      (wm_active[e]),
      .wm_low         (wm_low[e]),
      .wm_high        (wm_high[e]),
      .peer_wm_active (wm_active),
      .peer_wm_low    (wm_low),
      .peer_wm_high   (wm_high),
      .aw_req         (aw_req[e]),
      .aw_req_addr    (aw_req_addr[e]),
      .aw_req_len     (aw_req_len[e]),
      .aw_ack         (aw_ack[e]),
      .w_go           (w_go[e]),
      .w_issued       (w_issued[e]),
      .w_beat_valid   (w_beat_valid[e]),
      .w_beat_data    (w_beat_data[e]),
      .w_beat_strb    (w_beat_strb[e]),
      .w_beat_last    (w_beat_last[e]),
      .w_accept       (w_accept[e]),
      .ar_req         (ar_req[e]),
      .ar_req_addr    (ar_req_addr[e]),
      .ar_req_len     (ar_req_len[e]),
      .ar_ack         (ar_ack[e]),
      .r_beat_valid   (r_beat_valid[e]),
      .r_beat_data    (r_beat_data),
      .snp_rd_valid   (engine_rd_valid[e]),
      .snp_rd_unit    (engine_rd_unit[e]),
      .snp_rd_addr    (engine_rd_addr[e]),
      .snp_rd_ack     (engine_rd_ack[e]),
      .snp_rsp_valid  (engine_rsp_valid[e]),
      .snp_rsp_data   (engine_rsp_data),
      .snp_rsp_space  (engine_rsp_space[e]),
      .snp_wr_valid   (engine_wr_valid[e]),
      .snp_wr_unit    (engine_wr_unit[e]),
      .snp_wr_addr    (engine_wr_addr[e]),
      .snp_wr_data    (engine_wr_data[e]),
      .snp_wr_strb    (engine_wr_strb[e]),
      .snp_wr_ack     (engine_wr_ack[e])
    );
  end

  // AXI MANAGER
  axi_manager #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_axi (
    .clk          (clk_core),
    .rst_n        (core_rst_n[RST_AXI]),
    .scan_en      (scan_en),
    .port_open    (core_port_open),
    .aw_req       (aw_req),
    .aw_req_addr  (aw_req_addr),
    .aw_req_len   (aw_req_len),
    .aw_ack       (aw_ack),
    .w_go         (w_go),
    .w_issued     (w_issued),
    .w_beat_valid (w_beat_valid),
    .w_beat_data  (w_beat_data),
    .w_beat_strb  (w_beat_strb),
    .w_beat_last  (w_beat_last),
    .w_accept     (w_accept),
    .ar_req       (ar_req),
    .ar_req_addr  (ar_req_addr),
    .ar_req_len   (ar_req_len),
    .ar_ack       (ar_ack),
    .r_beat_valid (r_beat_valid),
    .r_beat_data  (r_beat_data),
    .write_busy   (axi_write_busy),
    .write_error  (axi_write_error),
    .read_error   (axi_read_error),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awid     (axi_awid),
    .axi_awaddr   (axi_awaddr),
    .axi_awlen    (axi_awlen),
    .axi_awsize   (axi_awsize),
    .axi_awburst  (axi_awburst),
    .axi_awcache  (axi_awcache),
    .axi_awprot   (axi_awprot),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_wlast    (axi_wlast),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bid      (axi_bid),
    .axi_bresp    (axi_bresp),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_arid     (axi_arid),
    .axi_araddr   (axi_araddr),
    .axi_arlen    (axi_arlen),
    .axi_arsize   (axi_arsize),
    .axi_arburst  (axi_arburst),
    .axi_arcache  (axi_arcache),
    .axi_arprot   (axi_arprot),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rid      (axi_rid),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rlast    (axi_rlast)
  );

  // SNAPSHOT PORT
  snapshot_port #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_snp (
    .clk              (clk_core),
    .rst_n            (core_rst_n[RST_SNP_PORT]),
    .scan_en          (scan_en),
    .port_open        (core_port_open),
    .rd_valid         (engine_rd_valid),
    .rd_unit          (engine_rd_unit),
    .rd_addr          (engine_rd_addr),
    .rd_ack           (engine_rd_ack),
    .rsp_valid        (engine_rsp_valid),
    .rsp_data         (engine_rsp_data),
    .rsp_space        (engine_rsp_space),
    .wr_valid         (engine_wr_valid),
    .wr_unit          (engine_wr_unit),
    .wr_addr          (engine_wr_addr),
    .wr_data          (engine_wr_data),
    .wr_strb          (engine_wr_strb),
    .wr_ack           (engine_wr_ack),
    .su_rd_valid      (su_rd_valid),
    .su_rd_ready      (su_rd_ready),
    .su_rd_unit       (su_rd_unit),
    .su_rd_addr       (su_rd_addr),
    .su_rsp_valid     (su_rsp_valid),
    .su_rsp_data      (su_rsp_data),
    .su_wr_valid      (su_wr_valid),
    .su_wr_ready      (su_wr_ready),
    .su_wr_unit       (su_wr_unit),
    .su_wr_addr       (su_wr_addr),
    .su_wr_data       (su_wr_data),
    .su_wr_strb       (su_wr_strb),
    .write_busy       (snp_write_busy),
    .snp_rd_req_valid (snp_rd_req_valid),
    .snp_rd_req_ready (snp_rd_req_ready),
    .snp_rd_req_unit  (snp_rd_req_unit),
    .snp_rd_req_addr  (snp_rd_req_addr),
    .snp_rd_req_tag   (snp_rd_req_tag),
    .snp_rd_rsp_valid (snp_rd_rsp_valid),
    .snp_rd_rsp_ready (snp_rd_rsp_ready),
    .snp_rd_rsp_tag   (snp_rd_rsp_tag),
    .snp_rd_rsp_data  (snp_rd_rsp_data),
    .snp_wr_valid     (snp_wr_valid),
    .snp_wr_ready     (snp_wr_ready),
    .snp_wr_unit      (snp_wr_unit),
    .snp_wr_addr      (snp_wr_addr),
    .snp_wr_data      (snp_wr_data),
    .snp_wr_strb      (snp_wr_strb)
  );

endmodule
