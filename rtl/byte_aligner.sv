// Byte rotator that packs ranges into image order or unpacks image bytes, 32 bytes a cycle.
module byte_aligner (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         clear,
  input  logic         pack,
  input  logic         op_valid,
  input  logic         op_flush,
  input  logic [4:0]   op_lo,
  input  logic [5:0]   op_count,
  input  logic [255:0] cur_chunk,
  input  logic [255:0] next_chunk,
  output logic [5:0]   position_sum,
  output logic         emit,
  output logic         advance,
  output logic [255:0] out_data,
  output logic [31:0]  out_strobe
);

  logic [4:0]   position;
  logic [4:0]   shift;
  logic [31:0]  below_position;
  logic [5:0]   strobe_end;
  logic [255:0] source;
  logic [255:0] rotate_1;
  logic [255:0] rotate_2;
  logic [255:0] rotate_4;
  logic [255:0] rotate_8;
  logic [255:0] rotated;
  logic [255:0] accumulator;
  logic         clk_accumulator;

  // CONTROL
  assign position_sum = {1'b0, position} + op_count;
  assign shift = pack ? op_lo - position : position - op_lo;
  assign strobe_end = {1'b0, op_lo} + op_count;
  assign emit = ~pack | position_sum[5] | op_flush;
  assign advance = ~pack & position_sum[5];

  always_comb
    for (int p = 0; p < 32; p++) begin
      below_position[p] = 5'(p) < position;
      out_strobe[p] = (5'(p) >= op_lo) & (6'(p) < strobe_end);
    end

  // UNPACK MERGE
  // Bytes below the read position of the current chunk were consumed, so the next chunk supplies them.
  always_comb
    for (int i = 0; i < 32; i++)
      source[8*i +: 8] = (pack | ~below_position[i]) ? cur_chunk[8*i +: 8] : next_chunk[8*i +: 8];

  // ROTATE RIGHT BY SHIFT BYTES
  // Low shift bits go first, so each level waits only for its own bit of the subtraction.
  assign rotate_1 = shift[0] ? {source[7:0], source[255:8]} : source;
  assign rotate_2 = shift[1] ? {rotate_1[15:0], rotate_1[255:16]} : rotate_1;
  assign rotate_4 = shift[2] ? {rotate_2[31:0], rotate_2[255:32]} : rotate_2;
  assign rotate_8 = shift[3] ? {rotate_4[63:0], rotate_4[255:64]} : rotate_4;
  assign rotated = shift[4] ? {rotate_8[127:0], rotate_8[255:128]} : rotate_8;

  // PACK MERGE
  always_comb
    for (int p = 0; p < 32; p++)
      out_data[8*p +: 8] = (pack & below_position[p]) ? accumulator[8*p +: 8] : rotated[8*p +: 8];

  // POSITION
  always_ff @(posedge clk) begin
    if (!rst_n || clear)
      position <= 5'd0;
    else if (op_valid)
      position <= op_flush ? 5'd0 : position_sum[4:0];
  end

  // ACCUMULATOR
  clock_gate u_cg_accumulator (
    .clk         (clk),
    .enable      (op_valid & pack),
    .test_enable (scan_en),
    .gated_clk   (clk_accumulator)
  );

  always_ff @(posedge clk_accumulator)
    accumulator <= (position_sum[5] | op_flush) ? rotated : out_data;

endmodule
