module decoder_flit_count_check (
  input logic       clk,
  input logic       rst_n,
  input logic       flush,
  input logic       cmd_pop,
  input logic       cmd_last,
  input logic [1:0] flit_count
);

  logic [1:0] mutant_count;
  logic       started = 1'b0;
  logic [4:0] edges = 5'd0;

  // SAME POWER-ON COUNT
  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb
    if (!started)
      assume (mutant_count == flit_count);

  always_ff @(posedge clk)
    if (edges != 5'd20)
      edges <= edges + 5'd1;

  // FLIT COUNT WITHOUT ITS RESET
  always_ff @(posedge clk) begin
    if (flush) begin
      mutant_count <= 2'd0;
    end
    else if (cmd_pop) begin
      if (cmd_last) begin
        mutant_count <= 2'd0;
      end
      else if (mutant_count != 2'd3) begin
        mutant_count <= mutant_count + 2'd1;
      end
    end
  end

  // EVERY READ IS UNDER CMD_POP
  // Judged once the power-on reset has held the pin for 20 edges.
  always_comb
    if (edges == 5'd20 && cmd_pop)
      assert (mutant_count == flit_count);

endmodule

bind cfg_decoder decoder_flit_count_check u_flit_count_check (.*);

module decoder_flit_count_proof (
  input logic clk,
  input logic rst_core_n,
  input logic partner_cause,
  input logic partner_flushed
);

  logic [0:0] unit_rst_n;
  logic       flush;
  logic [4:0] edges = 5'd0;
  logic       cause_before;
  logic       cause_fell;

  always_ff @(posedge clk)
    if (edges != 5'd31)
      edges <= edges + 5'd1;

  // POWER-ON
  // The pin is low for the first 20 edges, and the management domain's cause has reached this side by
  // the 16th. reset_partner_order shows this and the order below for the management reset tree.
  always_comb begin
    if (edges < 5'd20)
      assume (!rst_core_n);
    if (edges == 5'd16)
      assume (partner_cause);
  end

  // PARTNER ORDER
  // The partner's flushed flag is still up in the cycle its cause falls and in the next.
  always_ff @(posedge clk) begin
    cause_before <= partner_cause;
    cause_fell <= cause_before & ~partner_cause;
  end

  always_comb
    if (edges >= 5'd16 && ((cause_before && !partner_cause) || cause_fell))
      assume (partner_flushed);

  reset_tree #(
    .UNITS (1)
  ) u_reset (
    .clk             (clk),
    .rst_in_n        (rst_core_n),
    .partner_cause   (partner_cause),
    .partner_flushed (partner_flushed),
    .flush_defer     (1'b0),
    .unit_rst_n      (unit_rst_n),
    .port_open       (),
    .cause           (),
    .flushed         (),
    .flush           (flush),
    .partner_reset   ()
  );

  // Inputs left open are free in every cycle, and the phase is cut loose from the decode logic.
  cfg_decoder u_decoder (
    .clk   (clk),
    .rst_n (unit_rst_n[0]),
    .flush (flush)
  );

endmodule
