// Shared constants of the context-switch engine.
package tongs_pkg;

  // SIZES
  localparam int NUM_SLOTS   = 32;
  localparam int ROW_BITS    = 128;
  localparam int WORD_BITS   = 512;
  localparam int WORD_BYTES  = 64;
  localparam int LANE_BYTES  = 32;
  localparam int ADDR_BITS   = 40;
  localparam int SNP_ADDR_BITS = 18;
  localparam int LEN_BITS    = 24;
  localparam int MAX_RANGES  = 16;

  // SNAPSHOT UNIT CODES
  localparam logic [1:0] UNIT_ACC  = 2'd0;
  localparam logic [1:0] UNIT_SCR  = 2'd1;
  localparam logic [1:0] UNIT_SEM  = 2'd2;
  localparam logic [2:0] TAG_SNAPSHOT = 3'd4;

  // AXI CONSTANT FIELDS
  localparam logic [3:0] AXI_WRITE_ID = 4'd0;
  localparam logic [3:0] AXI_READ_ID  = 4'd1;
  localparam logic [2:0] AXI_SIZE_64B = 3'd6;
  localparam logic [1:0] AXI_BURST_INCR = 2'b01;
  localparam logic [3:0] AXI_CACHE_MODIFIABLE = 4'b0011;
  localparam logic [2:0] AXI_PROT_DATA = 3'b000;

  // COMMAND OPCODES
  localparam logic [3:0] OP_CTX_WRITE = 4'h1;
  localparam logic [3:0] OP_CTX_READ  = 4'h2;
  localparam logic [3:0] OP_PREEMPT   = 4'h3;
  localparam logic [3:0] OP_RESUME    = 4'h4;
  localparam logic [3:0] OP_CLEAR     = 4'h5;
  localparam logic [3:0] OP_QUERY     = 4'h6;
  localparam logic [3:0] OP_STATUS    = 4'h8;

  // STATUS CODES
  localparam logic [3:0] ST_OK         = 4'd0;
  localparam logic [3:0] ST_SWAP_DONE  = 4'd1;
  localparam logic [3:0] ST_BUSY       = 4'd2;
  localparam logic [3:0] ST_BAD_SLOT   = 4'd3;
  localparam logic [3:0] ST_CRC_ERROR  = 4'd4;
  localparam logic [3:0] ST_BAD_OPCODE = 4'd5;
  localparam logic [3:0] ST_BAD_LENGTH = 4'd6;
  localparam logic [3:0] ST_REFUSED    = 4'd7;
  localparam logic [3:0] ST_AXI_ERROR  = 4'd8;

  // CONTEXT TABLE ROWS
  localparam logic [3:0] ROW_DESCRIPTOR = 4'd6;
  localparam logic [3:0] ROW_CRC        = 4'd7;
  localparam logic [3:0] ROW_RANGES     = 4'd8;

  // CRC-32 (IEEE 802.3, reflected)
  localparam logic [31:0] CRC_POLY_REFLECTED = 32'hEDB88320;
  localparam logic [31:0] CRC_INIT = 32'hFFFFFFFF;

endpackage
