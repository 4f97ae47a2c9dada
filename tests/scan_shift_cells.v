// Two-state models of the kit's scan flops, latches and clock gates, whose own models use UDP tables.

// SCAN FLOPS
`define SCAN_FLOP(name) \
module name (QN, D, SE, SI, CLK); \
  output reg QN; \
  input D, SE, SI, CLK; \
  always @(posedge CLK) QN <= SE ? ~SI : ~D; \
endmodule

`SCAN_FLOP(SDFHx1_ASAP7_75t_L)
`SCAN_FLOP(SDFHx2_ASAP7_75t_L)
`SCAN_FLOP(SDFHx3_ASAP7_75t_L)
`SCAN_FLOP(SDFHx4_ASAP7_75t_L)
`SCAN_FLOP(SDFHx1_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx2_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx3_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx4_ASAP7_75t_SL)

// LOCKUP LATCHES
// Transparent while CLK is low.
`define LOW_LATCH(name) \
module name (Q, D, CLK); \
  output reg Q; \
  input D, CLK; \
  always_latch if (!CLK) Q = D; \
endmodule

`LOW_LATCH(DLLx1_ASAP7_75t_L)
`LOW_LATCH(DLLx2_ASAP7_75t_L)
`LOW_LATCH(DLLx3_ASAP7_75t_L)
`LOW_LATCH(DLLx1_ASAP7_75t_SL)
`LOW_LATCH(DLLx2_ASAP7_75t_SL)
`LOW_LATCH(DLLx3_ASAP7_75t_SL)

// CLOCK GATES
`define CLOCK_GATE(name) \
module name (GCLK, ENA, SE, CLK); \
  output GCLK; \
  input ENA, SE, CLK; \
  reg enable; \
  always_latch if (!CLK) enable = ENA | SE; \
  assign GCLK = CLK & enable; \
endmodule

`CLOCK_GATE(ICGx1_ASAP7_75t_L)
`CLOCK_GATE(ICGx2_ASAP7_75t_L)
`CLOCK_GATE(ICGx3_ASAP7_75t_L)
`CLOCK_GATE(ICGx4_ASAP7_75t_L)
`CLOCK_GATE(ICGx5_ASAP7_75t_L)
`CLOCK_GATE(ICGx1_ASAP7_75t_SL)
`CLOCK_GATE(ICGx2_ASAP7_75t_SL)
`CLOCK_GATE(ICGx3_ASAP7_75t_SL)
`CLOCK_GATE(ICGx4_ASAP7_75t_SL)
`CLOCK_GATE(ICGx5_ASAP7_75t_SL)
// The tree builder's copies of clock gates come in the kit's other sizes too.
`CLOCK_GATE(ICGx2p67DC_ASAP7_75t_L)
`CLOCK_GATE(ICGx4DC_ASAP7_75t_L)
`CLOCK_GATE(ICGx5p33DC_ASAP7_75t_L)
`CLOCK_GATE(ICGx6p67DC_ASAP7_75t_L)
`CLOCK_GATE(ICGx8DC_ASAP7_75t_L)
`CLOCK_GATE(ICGx2p67DC_ASAP7_75t_SL)
`CLOCK_GATE(ICGx4DC_ASAP7_75t_SL)
`CLOCK_GATE(ICGx5p33DC_ASAP7_75t_SL)
`CLOCK_GATE(ICGx6p67DC_ASAP7_75t_SL)
`CLOCK_GATE(ICGx8DC_ASAP7_75t_SL)

