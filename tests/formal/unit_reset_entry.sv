module unit_reset_entry (
  input logic clk,
  input logic rst_in_n,
  input logic partner_cause,
  input logic partner_flushed,
  input logic flush_defer
);

  logic [11:0] unit_rst_n;
  logic [2:0]  low_edges = 3'd0;

  reset_tree #(
    .UNITS (12)
  ) u_reset (
    .clk             (clk),
    .rst_in_n        (rst_in_n),
    .partner_cause   (partner_cause),
    .partner_flushed (partner_flushed),
    .flush_defer     (flush_defer),
    .unit_rst_n      (unit_rst_n),
    .port_open       (),
    .cause           (),
    .flushed         (),
    .flush           (),
    .partner_reset   ()
  );

  always_ff @(posedge clk)
    if (rst_in_n)
      low_edges <= 3'd0;
    else if (low_edges != 3'd5)
      low_edges <= low_edges + 3'd1;

  // PIN LOW FOR FIVE EDGES
  always_comb
    if (low_edges == 3'd5)
      assert (unit_rst_n == 12'd0);

endmodule
