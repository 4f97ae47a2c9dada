module scheduler_restore_crc_check (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        swap_start,
  input logic        swap_done,
  input logic [2:0]  fold_state,
  input logic        fold_image,
  input logic        do_restore,
  input logic [31:0] fold_acc,
  input logic [31:0] swap_restore_crc
);

  logic        reset_seen = 1'b0;
  logic [31:0] mutant_crc;

  // FUNCTIONAL MODE
  always_comb
    assume (!scan_en);

  always_ff @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;

  // RESTORE CRC WITH THE STORE SELECT INVERTED
  // The register takes the store arm's value in every fold state up to F_NEXT and holds in F_STORE.
  always_ff @(posedge clk)
    if (rst_n && !swap_start && fold_state <= 3'd4)
      mutant_crc <= fold_image ? ~fold_acc : do_restore ? mutant_crc : 32'd0;

  // READ ONLY WITH SWAP_DONE
  always_comb
    if (reset_seen && swap_done)
      assert (mutant_crc == swap_restore_crc);

endmodule

bind stream_scheduler scheduler_restore_crc_check u_restore_crc_check (.*, .fold_state (3'(fold_state)));
