// Reset synchroniser that brings both reset edges onto the clock.
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic [2:0] stage_n;

  always_ff @(posedge clk) begin
    stage_n <= {stage_n[1:0], rst_in_n};
  end

  assign rst_out_n = stage_n[2];

endmodule
