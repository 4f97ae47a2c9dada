module tongs_axi_checker (
  input logic         clk,
  input logic         rst_n,
  input logic         awvalid,
  input logic         awready,
  input logic [3:0]   awid,
  input logic [39:0]  awaddr,
  input logic [7:0]   awlen,
  input logic [2:0]   awsize,
  input logic [1:0]   awburst,
  input logic [3:0]   awcache,
  input logic [2:0]   awprot,
  input logic         wvalid,
  input logic         wready,
  input logic [511:0] wdata,
  input logic [63:0]  wstrb,
  input logic         wlast,
  input logic         bvalid,
  input logic         bready,
  input logic [3:0]   bid,
  input logic         arvalid,
  input logic         arready,
  input logic [3:0]   arid,
  input logic [39:0]  araddr,
  input logic [7:0]   arlen,
  input logic [2:0]   arsize,
  input logic [1:0]   arburst,
  input logic [3:0]   arcache,
  input logic [2:0]   arprot,
  input logic         rvalid,
  input logic         rready,
  input logic         rlast
);
  import tongs_model::*;
  import tongs_bench_pkg::*;

  typedef struct {
    longint unsigned word;
    int beats;
  } burst_t;

  typedef struct {
    logic [63:0] strobe;
    bit last;
  } beat_t;

  logic [63:0] aw_held = '0;
  logic [576:0] w_held = '0;
  logic [63:0] ar_held = '0;
  bit aw_waiting = '0;
  bit w_waiting = '0;
  bit ar_waiting = '0;
  burst_t write_bursts[$];
  beat_t pending_beats[$];
  int write_beat = '0;
  int writes_open = '0;
  int read_beats_open = '0;
  longint cycle = '0;

  function automatic string hex(longint unsigned value);
    return $sformatf("0x%0h", value);
  endfunction

  function automatic void check_burst(string channel, longint unsigned address, int len, bit is_write);
    longint unsigned base = is_write ? swap_out_base : swap_in_base;
    longint unsigned offset;
    int owner = -1;
    if (address[5:0] != 0)
      fail(channel, $sformatf("address %s is not word aligned", hex(address)));
    if (len > MAX_BURST_BEATS - 1)
      fail(channel, $sformatf("burst of %0d beats at %s", len + 1, hex(address)));
    if ((address % BURST_BYTES) + (len + 1) * WORD_BYTES > BURST_BYTES)
      fail(channel, $sformatf("burst at %s of %0d beats crosses a 256-byte boundary", hex(address), len + 1));
    if (!swap_expected || (is_write && !swap_save) || (!is_write && !swap_restore)) begin
      fail(channel, $sformatf("burst at %s while no swap uses this channel", hex(address)));
      return;
    end
    offset = address - base;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      longint unsigned low = is_write ? save_segment_low[e] : restore_segment_low[e];
      longint unsigned high = is_write ? save_segment_high[e] : restore_segment_high[e];
      if (address >= base && low < high && offset >= (low & ~longint'(63)) && offset < high)
        owner = e;
    end
    if (owner < 0) begin
      fail(channel, $sformatf("burst at %s lies outside every segment of the image at %s", hex(address), hex(base)));
      return;
    end
    begin
      longint unsigned low = is_write ? save_segment_low[owner] : restore_segment_low[owner];
      longint unsigned high = is_write ? save_segment_high[owner] : restore_segment_high[owner];
      if ((address >> 6) + len > (base + high - 1) >> 6)
        fail(channel, $sformatf("burst at %s of %0d beats runs past its segment end %s", hex(address), len + 1,
                                hex(base + high)));
      if (address % BURST_BYTES != 0 && address != base + low)
        fail(channel, $sformatf("burst at %s starts off a 256-byte boundary inside its segment", hex(address)));
    end
  endfunction

  function automatic void check_write_beat(longint unsigned word, logic [63:0] strobe);
    logic [63:0] allowed = write_masks.exists(word) ? write_masks[word] : '0;
    logic [63:0] done = write_written.exists(word) ? write_written[word] : '0;
    if ((strobe & ~allowed) != 0)
      fail("W", $sformatf("strobe %h at %s covers bytes outside the image (image bytes %h)", strobe, hex(word << 6),
                          allowed));
    if ((strobe & done) != 0)
      fail("W", $sformatf("bytes at %s written twice (strobe %h)", hex(word << 6), strobe & done));
    write_written[word] = done | strobe;
  endfunction

  function automatic void match_write_data();
    while (write_bursts.size() > 0 && pending_beats.size() > 0) begin
      beat_t beat = pending_beats.pop_front();
      check_write_beat(write_bursts[0].word + write_beat, beat.strobe);
      if (beat.last != (write_beat == write_bursts[0].beats - 1))
        fail("W", $sformatf("wlast %0d on beat %0d of a %0d-beat burst at %s", beat.last, write_beat,
                            write_bursts[0].beats, hex(write_bursts[0].word << 6)));
      if (beat.last || write_beat == write_bursts[0].beats - 1) begin
        void'(write_bursts.pop_front());
        write_beat = 0;
      end else begin
        write_beat++;
      end
    end
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_waiting = 0;
      w_waiting = 0;
      ar_waiting = 0;
      write_bursts.delete();
      pending_beats.delete();
      write_beat = 0;
      writes_open = 0;
      read_beats_open = 0;
    end else if (!core_checks_on) begin
      aw_waiting = 0;
      w_waiting = 0;
      ar_waiting = 0;
      cycle++;
    end else begin
      cycle++;

      // HANDSHAKE RULES
      if (aw_waiting && (!awvalid || {awaddr, awlen, awid, awsize, awburst, awcache, awprot} != aw_held))
        fail("AW", "awvalid dropped or payload changed before awready");
      if (w_waiting && (!wvalid || {wdata, wstrb, wlast} != w_held))
        fail("W", "wvalid dropped or payload changed before wready");
      if (ar_waiting && (!arvalid || {araddr, arlen, arid, arsize, arburst, arcache, arprot} != ar_held))
        fail("AR", "arvalid dropped or payload changed before arready");
      aw_waiting = awvalid && !awready;
      w_waiting = wvalid && !wready;
      ar_waiting = arvalid && !arready;
      aw_held = {awaddr, awlen, awid, awsize, awburst, awcache, awprot};
      w_held = {wdata, wstrb, wlast};
      ar_held = {araddr, arlen, arid, arsize, arburst, arcache, arprot};

      // CONSTANT FIELDS
      if (awvalid && (awid != 4'd0 || awsize != 3'd6 || awburst != 2'b01 || awcache != 4'b0011 || awprot != 3'b000))
        fail("AW", $sformatf("fixed fields id %0d size %0d burst %0d cache %0d prot %0d", awid, awsize, awburst,
                             awcache, awprot));
      if (arvalid && (arid != 4'd1 || arsize != 3'd6 || arburst != 2'b01 || arcache != 4'b0011 || arprot != 3'b000))
        fail("AR", $sformatf("fixed fields id %0d size %0d burst %0d cache %0d prot %0d", arid, arsize, arburst,
                             arcache, arprot));

      // WRITES
      if (awvalid && awready) begin
        burst_t burst;
        check_burst("AW", awaddr, awlen, 1);
        axi_bursts_checked++;
        burst.word = awaddr >> 6;
        burst.beats = awlen + 1;
        write_bursts.push_back(burst);
        writes_open++;
        last_any_write_cycle = cycle;
      end
      if (wvalid && wready) begin
        beat_t beat;
        beat.strobe = wstrb;
        beat.last = wlast;
        pending_beats.push_back(beat);
        if (write_beats == 0)
          first_write_beat_time = $realtime;
        last_write_beat_time = $realtime;
        write_beats++;
        if (!swap_expected || !swap_save)
          fail("W", "write data while no save runs");
      end
      match_write_data();
      if (bvalid && bready) begin
        writes_open--;
        stream_cycle(cycle, 1);
      end

      // READS
      if (arvalid && arready) begin
        check_burst("AR", araddr, arlen, 0);
        axi_bursts_checked++;
        for (int i = 0; i <= arlen; i++) begin
          automatic longint unsigned word = (araddr >> 6) + i;
          if (!read_words.exists(word))
            fail("AR", $sformatf("reads word %s outside the incoming image", hex(word << 6)));
          else if (read_seen.exists(word))
            fail("AR", $sformatf("reads word %s a second time", hex(word << 6)));
          read_seen[word] = '1;
        end
        read_beats_open += arlen + 1;
        stream_cycle(cycle, 0);
      end
      if (rvalid && !rready)
        fail("R", "rready low while a read beat waits");
      if (rvalid && rready) begin
        read_beats_open--;
        if (read_beats == 0)
          first_read_beat_time = $realtime;
        last_read_beat_time = $realtime;
        read_beats++;
      end
    end
  end

endmodule
