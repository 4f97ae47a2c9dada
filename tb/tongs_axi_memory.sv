module tongs_axi_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         awvalid,
  output logic         awready,
  input  logic [3:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic         wvalid,
  output logic         wready,
  input  logic [511:0] wdata,
  input  logic [63:0]  wstrb,
  input  logic         wlast,
  output logic         bvalid,
  input  logic         bready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp,
  input  logic         arvalid,
  output logic         arready,
  input  logic [3:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  output logic         rvalid,
  input  logic         rready,
  output logic [3:0]   rid,
  output logic [511:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);
  import tongs_bench_pkg::*;

  typedef struct {
    logic [3:0] id;
    longint unsigned word;
    int beats;
    longint due;
  } burst_t;

  typedef struct {
    logic [511:0] data;
    logic [63:0] strobe;
    bit last;
  } beat_t;

  burst_t write_bursts[$];
  beat_t write_beats[$];
  burst_t responses[$];
  burst_t read_bursts[$];
  burst_t current_read;
  bit reading = '0;
  int read_beat = '0;
  longint cycle = '0;

  // Takes the data beats of the oldest write burst once its last beat is in.
  function automatic void retire_writes();
    int last_index;
    while (write_bursts.size() > 0) begin
      last_index = -1;
      foreach (write_beats[i])
        if (last_index < 0 && write_beats[i].last)
          last_index = i;
      if (last_index < 0)
        return;
      for (int i = 0; i <= last_index; i++) begin
        beat_t beat = write_beats.pop_front();
        memory_write(write_bursts[0].word + i, beat.data, beat.strobe);
      end
      begin
        burst_t done = write_bursts.pop_front();
        done.due = cycle + 1 + axi_write_response_base + random_below(axi_write_response_delay);
        responses.push_back(done);
      end
    end
  endfunction

  function automatic int pick_read();
    int candidates[$];
    foreach (read_bursts[i]) begin
      bit older_same_id = 0;
      for (int j = 0; j < i; j++)
        if (read_bursts[j].id == read_bursts[i].id)
          older_same_id = 1;
      if (read_bursts[i].due <= cycle && !older_same_id && (axi_reorder || i == 0))
        candidates.push_back(i);
    end
    if (candidates.size() == 0)
      return -1;
    return candidates[random_below(candidates.size())];
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_bursts.delete();
      write_beats.delete();
      responses.delete();
      read_bursts.delete();
      reading = 0;
      awready <= 1'b0;
      wready <= 1'b0;
      arready <= 1'b0;
      bvalid <= 1'b0;
      bid <= '0;
      bresp <= '0;
      rvalid <= 1'b0;
      rid <= '0;
      rdata <= '0;
      rresp <= '0;
      rlast <= 1'b0;
    end else begin
      cycle++;

      // ADDRESS AND DATA
      if (awvalid && awready) begin
        burst_t burst;
        burst.id = awid;
        burst.word = awaddr >> 6;
        burst.beats = awlen + 1;
        write_bursts.push_back(burst);
      end
      if (wvalid && wready) begin
        beat_t beat;
        beat.data = wdata;
        beat.strobe = wstrb;
        beat.last = wlast;
        write_beats.push_back(beat);
      end
      retire_writes();
      if (arvalid && arready) begin
        burst_t burst;
        burst.id = arid;
        burst.word = araddr >> 6;
        burst.beats = arlen + 1;
        burst.due = cycle + axi_read_latency - 1 + random_below(axi_latency_spread + 1);
        read_bursts.push_back(burst);
      end
      awready <= chance(axi_ready_percent);
      wready <= chance(axi_ready_percent);
      arready <= chance(axi_ready_percent);

      // WRITE RESPONSE
      if (bvalid && bready) begin
        void'(responses.pop_front());
        bvalid <= 1'b0;
      end
      if ((!bvalid || bready) && responses.size() > 0 && responses[0].due <= cycle
          && !chance(axi_response_gap_percent)) begin
        bvalid <= 1'b1;
        bid <= responses[0].id;
        bresp <= 2'b00;
        if (b_error_countdown > 0) begin
          b_error_countdown--;
          if (b_error_countdown == 0) begin
            bresp <= 2'b10;
            note("the memory answers a write burst with SLVERR");
          end
        end
      end

      // READ DATA
      if (rvalid && rready) begin
        read_beat++;
        if (read_beat == current_read.beats)
          reading = 0;
      end
      if (!rvalid || rready) begin
        if (!reading) begin
          automatic int pick = pick_read();
          if (pick >= 0) begin
            current_read = read_bursts[pick];
            read_bursts.delete(pick);
            reading = 1;
            read_beat = 0;
          end
        end
        if (reading && !chance(axi_response_gap_percent)) begin
          rvalid <= 1'b1;
          rid <= current_read.id;
          rdata <= memory_read(current_read.word + read_beat);
          rresp <= 2'b00;
          rlast <= read_beat == current_read.beats - 1;
          if (r_error_countdown > 0) begin
            r_error_countdown--;
            if (r_error_countdown == 0) begin
              rresp <= 2'b10;
              note("the memory answers a read beat with SLVERR");
            end
          end
        end else begin
          rvalid <= 1'b0;
          rlast <= 1'b0;
        end
      end
    end
  end

endmodule
