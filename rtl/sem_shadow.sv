// Semaphore shadow of 32 slots, even words in one macro and odd words in the other.
module sem_shadow (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        access,
  input  logic        write,
  input  logic [4:0]  slot,
  input  logic [2:0]  pair,              // word pair, words 2*pair and 2*pair+1
  input  logic [31:0] write_even,
  input  logic [31:0] write_odd,
  input  logic        discard,           // the slot was made valid by management or cleared
  input  logic [4:0]  discard_slot,
  output logic        read_valid,        // three cycles after a read access
  output logic [31:0] read_even,
  output logic [31:0] read_odd
);

  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [31:0] ram_wdata_even;
  logic [31:0] ram_wdata_odd;
  logic [31:0] rdata_even;
  logic [31:0] rdata_odd;
  logic        read_a;
  logic        read_b;
  logic [31:0] saved;                    // semaphores stored by a save, one flag per slot
  logic        saved_read;
  logic        saved_a;
  logic        saved_b;

  // SAVED FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      saved <= 32'd0;
    end
    else begin
      if (access && write && pair == 3'd7) begin
        saved[slot] <= 1'b1;
      end
      if (discard) begin
        saved[discard_slot] <= 1'b0;
      end
    end
  end

  // A read of a slot without saved semaphores leaves the macros idle and returns zeros, as the
  // macros hold nothing defined for it.
  assign saved_read = access & ~write & saved[slot];

  // MACRO INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
    end
    else begin
      ram_ce <= (access & write) | saved_read;
      ram_we <= access & write;
    end
  end

  always_ff @(posedge clk) begin
    ram_addr <= {slot, pair};
    ram_wdata_even <= write_even;
    ram_wdata_odd <= write_odd;
  end

  // MACROS
  sem_ram u_ram0 (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata_even),
    .rdata (rdata_even)
  );

  sem_ram u_ram1 (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata_odd),
    .rdata (rdata_odd)
  );

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_a <= 1'b0;
      read_b <= 1'b0;
      read_valid <= 1'b0;
      saved_a <= 1'b0;
      saved_b <= 1'b0;
    end
    else begin
      read_a <= access & ~write;
      read_b <= read_a;
      read_valid <= read_b;
      saved_a <= saved_read;
      saved_b <= saved_a;
    end
  end

  always_ff @(posedge clk) begin
    read_even <= saved_b ? rdata_even : 32'd0;
    read_odd <= saved_b ? rdata_odd : 32'd0;
  end

endmodule
