// Reset distribution, port closing and FIFO reset handshake of one clock domain.
module reset_tree #(
  parameter int UNITS = 1
) (
  input  logic             clk,
  input  logic             rst_in_n,         // reset pin of this domain
  input  logic             partner_cause,    // other domain asks for a FIFO reset
  input  logic             partner_flushed,  // other domain's FIFO halves are in reset
  input  logic             flush_defer,      // hold back a flush asked by the other domain
  output logic [UNITS-1:0] unit_rst_n,       // synchronous, one per unit
  output logic             port_open,
  output logic             cause,            // to the other domain
  output logic             flushed,          // to the other domain
  output logic             flush,            // this domain's FIFO halves held in reset
  output logic             partner_reset     // other domain was reset, held until the units here are out of reset
);

  logic       synced_n;
  logic       stage_n;
  logic [1:0] partner_sync;
  logic       partner_flushed_seen;
  logic       partner_cause_seen;
  logic       acked;
  logic       settled;

  // PIN SYNCHRONISER
  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_in_n),
    .rst_out_n (synced_n)
  );

  // UNIT STAGES
  // Units stay in reset until their own FIFO flush has been acknowledged, so the port never opens
  // onto a FIFO half that is still being emptied.
  always_ff @(posedge clk) begin
    stage_n <= synced_n & ~cause;
    unit_rst_n <= {UNITS{stage_n}};
  end

  // Port closes one edge after the synchronised reset and reopens one edge after the units left reset.
  always_ff @(posedge clk) begin
    port_open <= synced_n & stage_n & unit_rst_n[0];
  end

  // PARTNER SYNCHRONISER
  sync_cell #(
    .WIDTH (2)
  ) u_partner_sync (
    .clk (clk),
    .d   ({partner_flushed, partner_cause}),
    .q   (partner_sync)
  );

  assign partner_cause_seen = partner_sync[0];
  assign partner_flushed_seen = partner_sync[1];

  // Held through this domain's own reset, so units leaving reset still see a reset of the other domain.
  always_ff @(posedge clk) begin
    partner_reset <= partner_cause_seen | (partner_reset & ~unit_rst_n[0]);
  end

  // FIFO RESET HANDSHAKE
  // The halves of the resetting domain keep their pointers until the other domain's halves are
  // in reset, so no reader ever takes a pointer that jumps back for new data. The cause stays up
  // until this domain's own halves have been in reset for two cycles, which also stretches a short
  // pin reset into a full flush of both sides.
  always_ff @(posedge clk) begin
    cause <= ~synced_n | (cause & ~acked);
    acked <= cause & (acked | settled);
    flush <= (cause & (flush | partner_flushed_seen)) | (partner_cause_seen & (flush | ~flush_defer));
    flushed <= flush;
    settled <= flush & flushed;
  end

endmodule
