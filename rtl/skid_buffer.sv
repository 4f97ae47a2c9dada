// Two-entry skid buffer whose input ready comes from a flop.
module skid_buffer #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             in_fire;
  logic             out_load;
  logic             spare_load;

  assign in_ready = ~spare_valid;
  assign in_fire = in_valid & ~spare_valid;

  // The raw out_ready reaches only the output stage enable
  assign out_load = ~out_valid | out_ready;
  assign spare_load = in_fire & ~out_load;

  // VALID FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (out_load) begin
      out_valid <= spare_valid | in_fire;
      spare_valid <= 1'b0;
    end else if (in_fire) begin
      spare_valid <= 1'b1;
    end
  end

  // DATA STAGES
  generate
    if (WIDTH >= 32) begin : g_gated
      logic clk_out;
      logic clk_spare;

      clock_gate u_cg_out (
        .clk         (clk),
        .enable      (out_load),
        .test_enable (scan_en),
        .gated_clk   (clk_out)
      );

      clock_gate u_cg_spare (
        .clk         (clk),
        .enable      (spare_load),
        .test_enable (scan_en),
        .gated_clk   (clk_spare)
      );

      always_ff @(posedge clk_out)
        out_data <= spare_valid ? spare_data : in_data;

      always_ff @(posedge clk_spare)
        spare_data <= in_data;
    end else begin : g_plain
      always_ff @(posedge clk) begin
        if (out_load)
          out_data <= spare_valid ? spare_data : in_data;
        if (spare_load)
          spare_data <= in_data;
      end
    end
  endgenerate

endmodule
