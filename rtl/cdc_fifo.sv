// Eight-flit clock-crossing FIFO that hands whole packets to its reader.
module cdc_fifo (
  input  logic        scan_en,

  // WRITER
  input  logic        wr_clk,
  input  logic        wr_flush,          // writer half held in reset
  input  logic        wr_push,
  input  logic [63:0] wr_data,
  input  logic        wr_last,
  output logic        wr_full,
  output logic [3:0]  wr_pointer,        // flits pushed, published or not
  output logic [3:0]  wr_read_pointer,   // flits popped, as seen by the writer

  // READER
  input  logic        rd_clk,
  input  logic        rd_flush,          // reader half held in reset
  output logic        rd_valid,
  output logic [63:0] rd_data,
  output logic        rd_last,
  output logic        rd_last_next,      // last bit of the flit behind the head
  input  logic        rd_pop
);

  logic [64:0] entry [8];
  logic [7:0]  entry_clk;
  logic [3:0]  published_gray;
  logic [3:0]  read_gray;
  logic [3:0]  read_gray_synced;
  logic [3:0]  published_gray_synced;
  logic [3:0]  published_pointer;
  logic [3:0]  read_pointer;
  logic [3:0]  write_next;
  logic [3:0]  read_next;

  // WRITER POINTER
  assign write_next = wr_pointer + 4'd1;

  // Only the pointer after a last flit is published, so the reader never sees part of a packet.
  always_ff @(posedge wr_clk) begin
    if (wr_flush) begin
      wr_pointer <= 4'd0;
      published_gray <= 4'd0;
    end
    else if (wr_push) begin
      wr_pointer <= write_next;
      if (wr_last) begin
        published_gray <= write_next ^ (write_next >> 1);
      end
    end
  end

  // STORAGE
  for (genvar i = 0; i < 8; i++) begin : g_entry
    clock_gate u_gate (
      .clk         (wr_clk),
      .enable      (wr_push & (wr_pointer[2:0] == i[2:0])),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [64:0] stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= {wr_last, wr_data};
    end

    assign entry[i] = stored;
  end

  // READ POINTER INTO WRITER
  sync_cell #(
    .WIDTH (4)
  ) u_read_sync (
    .clk (wr_clk),
    .d   (read_gray),
    .q   (read_gray_synced)
  );

  assign wr_read_pointer = read_gray_synced ^ (read_gray_synced >> 1) ^ (read_gray_synced >> 2) ^ (read_gray_synced >> 3);
  assign wr_full = (wr_pointer ^ wr_read_pointer) == 4'b1000;

  // WRITE POINTER INTO READER
  sync_cell #(
    .WIDTH (4)
  ) u_write_sync (
    .clk (rd_clk),
    .d   (published_gray),
    .q   (published_gray_synced)
  );

  assign published_pointer = published_gray_synced ^ (published_gray_synced >> 1) ^ (published_gray_synced >> 2) ^ (published_gray_synced >> 3);

  // READER POINTER
  assign read_next = read_pointer + 4'd1;

  always_ff @(posedge rd_clk) begin
    if (rd_flush) begin
      read_pointer <= 4'd0;
      read_gray <= 4'd0;
    end
    else if (rd_pop) begin
      read_pointer <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  // READ PORT
  assign rd_valid = published_pointer != read_pointer;
  assign rd_data = entry[read_pointer[2:0]][63:0];
  assign rd_last = entry[read_pointer[2:0]][64];
  assign rd_last_next = entry[read_next[2:0]][64];

endmodule
