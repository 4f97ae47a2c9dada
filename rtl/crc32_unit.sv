// Raw CRC-32 of 32-byte chunks, zero initial value, two pipeline stages.
module crc32_unit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         clear,
  input  logic         data_valid,
  input  logic [255:0] data,
  output logic [31:0]  crc,
  output logic         busy
);

  import tongs_pkg::*;

  // Column k holds the data bits (0..255) and state bits (256..287) that XOR into bit k
  function automatic logic [31:0][287:0] chunk_matrix();
    logic [31:0][287:0] state;
    logic [287:0]       feedback;
    for (int k = 0; k < 32; k++) begin
      state[k] = '0;
      state[k][256 + k] = 1'b1;
    end
    for (int i = 0; i < 256; i++) begin
      feedback = state[0];
      feedback[i] = ~feedback[i];
      for (int k = 0; k < 31; k++)
        state[k] = state[k + 1] ^ (CRC_POLY_REFLECTED[k] ? feedback : 288'd0);
      state[31] = CRC_POLY_REFLECTED[31] ? feedback : 288'd0;
    end
    return state;
  endfunction

  localparam logic [31:0][287:0] MATRIX = chunk_matrix();

  logic        term_valid;
  logic [31:0] term;
  logic [31:0] data_term;
  logic [31:0] state_term;
  logic        clk_term;
  logic        clk_crc;

  // DATA TERM
  always_comb
    for (int k = 0; k < 32; k++)
      data_term[k] = ^(data & MATRIX[k][255:0]);

  always_ff @(posedge clk) begin
    if (!rst_n)
      term_valid <= 1'b0;
    else
      term_valid <= data_valid & ~clear;
  end

  clock_gate u_cg_term (
    .clk         (clk),
    .enable      (data_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_term)
  );

  always_ff @(posedge clk_term)
    term <= data_term;

  // STATE UPDATE
  always_comb
    for (int k = 0; k < 32; k++)
      state_term[k] = ^(crc & MATRIX[k][287:256]);

  clock_gate u_cg_crc (
    .clk         (clk),
    .enable      (clear | term_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_crc)
  );

  always_ff @(posedge clk_crc)
    crc <= clear ? 32'd0 : state_term ^ term;

  assign busy = term_valid;

endmodule
