module reset_partner_order (
  input clk_core,
  input clk_mgmt,
  input rst_core_n,
  input rst_mgmt_n,
  input tx_busy
);

  // CLOCKS
  // Two or three clk_core edges fall in each clk_mgmt period, as with 1.0 ns against 2.5 ns.
  reg       core_before;
  reg       mgmt_before;
  reg [1:0] core_since_mgmt;
  reg [4:0] core_edges = 5'd0;
  reg [3:0] mgmt_edges = 4'd0;

  wire core_rise = clk_core && !core_before;
  wire mgmt_rise = clk_mgmt && !mgmt_before;

  always @($global_clock) begin
    core_before <= clk_core;
    mgmt_before <= clk_mgmt;
    if (mgmt_rise)
      core_since_mgmt <= 2'd0;
    else if (core_rise && core_since_mgmt != 2'd3)
      core_since_mgmt <= core_since_mgmt + 2'd1;
    if (core_rise && core_edges != 5'd31)
      core_edges <= core_edges + 5'd1;
    if (mgmt_rise && mgmt_edges != 4'd15)
      mgmt_edges <= mgmt_edges + 4'd1;
  end

  always @* begin
    assume (!(core_rise && mgmt_rise));
    assume (!(core_rise && core_since_mgmt == 2'd3));
    if (mgmt_rise && core_edges != 5'd0)
      assume (core_since_mgmt >= 2'd2);
  end

  // PIN RESETS
  // Both pins are low from power-on, and each later pulse lasts the 8 clk_mgmt cycles that the interface
  // asks for.
  reg       core_pin_before;
  reg       mgmt_pin_before;
  reg [3:0] core_pin_low;
  reg [3:0] mgmt_pin_low;

  always @($global_clock) begin
    core_pin_before <= rst_core_n;
    mgmt_pin_before <= rst_mgmt_n;
    if (rst_core_n)
      core_pin_low <= 4'd0;
    else if (mgmt_rise && core_pin_low != 4'd15)
      core_pin_low <= core_pin_low + 4'd1;
    if (rst_mgmt_n)
      mgmt_pin_low <= 4'd0;
    else if (mgmt_rise && mgmt_pin_low != 4'd15)
      mgmt_pin_low <= mgmt_pin_low + 4'd1;
  end

  always @* begin
    if (core_edges < 5'd20 || mgmt_edges < 4'd8)
      assume (!rst_core_n && !rst_mgmt_n);
    if (!core_pin_before && core_pin_low < 4'd8)
      assume (!rst_core_n);
    if (!mgmt_pin_before && mgmt_pin_low < 4'd8)
      assume (!rst_mgmt_n);
  end

  // RESET TREES
  wire core_cause;
  wire core_flushed;
  wire mgmt_cause;
  wire mgmt_flushed;

  reset_tree u_core_reset (
    .clk (clk_core), .rst_in_n (rst_core_n), .partner_cause (mgmt_cause), .partner_flushed (mgmt_flushed),
    .flush_defer (1'b0), .unit_rst_n (), .port_open (), .cause (core_cause), .flushed (core_flushed),
    .flush (), .partner_reset ()
  );

  reset_tree u_mgmt_reset (
    .clk (clk_mgmt), .rst_in_n (rst_mgmt_n), .partner_cause (core_cause), .partner_flushed (core_flushed),
    .flush_defer (tx_busy), .unit_rst_n (), .port_open (), .cause (mgmt_cause), .flushed (mgmt_flushed),
    .flush (), .partner_reset ()
  );

  // ORDER AT THE CORE INPUTS
  // What decoder_flit_count assumes of its partner, sampled on clk_core.
  reg cause_before;
  reg cause_fell;

  always @(posedge clk_core) begin
    cause_before <= mgmt_cause;
    cause_fell <= cause_before & ~mgmt_cause;
  end

  always @(posedge clk_core) begin
    if (core_edges == 5'd16)
      assert (mgmt_cause);
    if (core_edges >= 5'd16 && ((cause_before && !mgmt_cause) || cause_fell))
      assert (mgmt_flushed);
  end

endmodule
