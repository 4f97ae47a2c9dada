Interface of tongs_cse
======================

Tongs-CSE saves the state of one compute cluster's tenant and restores another's. It has five interfaces: an AXI4 manager port toward the network-on-chip, snapshot read and write ports toward the matrix and vector units, level handshakes and a loop-counter port toward the units' drain logic, the management link toward the cluster controller, and the scan ports. This note gives every port, what the block does at each of them, and the outcome wherever two requests meet on one address or resource. The sizes, budgets and latency limits behind these figures are derived in the plan (doc/plan.rst).

Conventions
-----------

- A cycle is one period of the clock named for the port. Cycle n of an event is counted so that the event itself is at the port in cycle 0.
- A valid/ready transfer takes place in a cycle in which valid and ready are both high at the port. Once the block raises a valid, it holds the valid and the payload stable until the transfer. The block's ready outputs may fall at any cycle boundary.
- Every input is captured in a flop near its pin and every output is driven by a flop near its pin, so every output changes only on a rising edge of its own clock. The constant AXI fields and ``scan_out`` are the only exceptions.
- Byte k of a 512-bit data word is bits [8k+7:8k]. Strobe bit k enables byte k.
- A port is open while the logic behind it is out of reset. While a port is closed its valid, ready and credit outputs are low and its inputs are ignored (section Resets).

Ports
-----

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

==============  =========  =====  ============  ====================================================
name            direction  width  clock         meaning
==============  =========  =====  ============  ====================================================
``clk_core``    in         1                    core clock, west edge
``rst_core_n``  in         1      asynchronous  core reset, active low, west edge
``clk_mgmt``    in         1                    management clock, asynchronous to ``clk_core``, east edge
``rst_mgmt_n``  in         1      asynchronous  management reset, active low, east edge
``scan_en``     in         1      ``clk_scan``  scan enable and test enable of every clock gate, low in functional mode
``scan_in``     in         16     ``clk_scan``  scan chain inputs
``scan_out``    out        16     ``clk_scan``  scan chain outputs, tied low until the chains are stitched
==============  =========  =====  ============  ====================================================

In shift mode both clock ports carry the one shift clock ``clk_scan``, ``scan_en`` is high and both resets are held inactive.

AXI4 manager (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~

===============  =========  =====  ============  ==================================================
name             direction  width  clock         meaning
===============  =========  =====  ============  ==================================================
``axi_awvalid``  out        1      ``clk_core``  write address valid
``axi_awready``  in         1      ``clk_core``  write address ready
``axi_awid``     out        4      ``clk_core``  always 0
``axi_awaddr``   out        40     ``clk_core``  burst start byte address, a multiple of 256
``axi_awlen``    out        8      ``clk_core``  beats minus one, 0 to 3
``axi_awsize``   out        3      ``clk_core``  always 6 (64 bytes a beat)
``axi_awburst``  out        2      ``clk_core``  always 1 (INCR)
``axi_awcache``  out        4      ``clk_core``  always 4'b0011
``axi_awprot``   out        3      ``clk_core``  always 0
``axi_wvalid``   out        1      ``clk_core``  write data valid
``axi_wready``   in         1      ``clk_core``  write data ready
``axi_wdata``    out        512    ``clk_core``  write data
``axi_wstrb``    out        64     ``clk_core``  write strobes, exactly the image bytes of the beat
``axi_wlast``    out        1      ``clk_core``  last beat of a burst
``axi_bvalid``   in         1      ``clk_core``  write response valid
``axi_bready``   out        1      ``clk_core``  write response ready
``axi_bid``      in         4      ``clk_core``  write response ID, always 0
``axi_bresp``    in         2      ``clk_core``  write response, OKAY or an error
``axi_arvalid``  out        1      ``clk_core``  read address valid
``axi_arready``  in         1      ``clk_core``  read address ready
``axi_arid``     out        4      ``clk_core``  always 1
``axi_araddr``   out        40     ``clk_core``  burst start byte address, a multiple of 256
``axi_arlen``    out        8      ``clk_core``  beats minus one, 0 to 3
``axi_arsize``   out        3      ``clk_core``  always 6
``axi_arburst``  out        2      ``clk_core``  always 1 (INCR)
``axi_arcache``  out        4      ``clk_core``  always 4'b0011
``axi_arprot``   out        3      ``clk_core``  always 0
``axi_rvalid``   in         1      ``clk_core``  read data valid
``axi_rready``   out        1      ``clk_core``  read data ready
``axi_rid``      in         4      ``clk_core``  read ID, always 1
``axi_rdata``    in         512    ``clk_core``  read data
``axi_rresp``    in         2      ``clk_core``  read response, OKAY or an error
``axi_rlast``    in         1      ``clk_core``  last beat of a burst
===============  =========  =====  ============  ==================================================

Snapshot ports (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

====================  =========  =====  ============  ===================================================================
name                  direction  width  clock         meaning
====================  =========  =====  ============  ===================================================================
``snp_rd_req_valid``  out        1      ``clk_core``  read request valid
``snp_rd_req_ready``  in         1      ``clk_core``  read request ready
``snp_rd_req_unit``   out        2      ``clk_core``  0 accumulators, 1 scratchpad, 2 semaphores
``snp_rd_req_addr``   out        18     ``clk_core``  64-byte word address within the unit (byte address divided by 64)
``snp_rd_req_tag``    out        3      ``clk_core``  requester, 0 to 3 for stream engine 0 to 3, 4 for the snapshot unit
``snp_rd_rsp_valid``  in         1      ``clk_core``  read response valid
``snp_rd_rsp_ready``  out        1      ``clk_core``  read response ready
``snp_rd_rsp_tag``    in         3      ``clk_core``  tag of the request answered
``snp_rd_rsp_data``   in         512    ``clk_core``  the word read
``snp_wr_valid``      out        1      ``clk_core``  write valid
``snp_wr_ready``      in         1      ``clk_core``  write ready
``snp_wr_unit``       out        2      ``clk_core``  unit code as for reads
``snp_wr_addr``       out        18     ``clk_core``  64-byte word address within the unit
``snp_wr_data``       out        512    ``clk_core``  data word
``snp_wr_strb``       out        64     ``clk_core``  byte strobes
====================  =========  =====  ============  ===================================================================

Drain handshakes and loop counters (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====================  =========  =====  ============  ====================================================
name                  direction  width  clock         meaning
====================  =========  =====  ============  ====================================================
``drn_issue_req``     out        1      ``clk_core``  stop instruction issue
``drn_issue_ack``     in         1      ``clk_core``  issue has stopped
``drn_mtx_req``       out        1      ``clk_core``  drain the matrix unit to an instruction boundary
``drn_mtx_ack``       in         1      ``clk_core``  matrix unit drained
``drn_vec_req``       out        1      ``clk_core``  drain the vector unit
``drn_vec_ack``       in         1      ``clk_core``  vector unit drained
``drn_dma_ld_req``    out        1      ``clk_core``  drain DMA loads
``drn_dma_ld_ack``    in         1      ``clk_core``  DMA loads drained
``drn_dma_st_req``    out        1      ``clk_core``  drain DMA stores
``drn_dma_st_ack``    in         1      ``clk_core``  DMA stores drained
``drn_freeze``        out        1      ``clk_core``  hold the loop counters and all tenant state
``drn_lc_mtx``        in         256    ``clk_core``  matrix loop counters, counter i in bits [32i+31:32i]
``drn_lc_vec``        in         256    ``clk_core``  vector loop counters, same layout
``drn_lc_dma``        in         256    ``clk_core``  DMA loop counters, same layout
``drn_lc_req_valid``  in         1      ``clk_core``  loop-counter fetch request
``drn_lc_req_unit``   in         2      ``clk_core``  0 matrix, 1 vector, 2 DMA, 3 illegal
``drn_lc_req_index``  in         3      ``clk_core``  counter index, 0 to 7
``drn_lc_rsp_valid``  out        1      ``clk_core``  fetch response valid
``drn_lc_rsp_data``   out        32     ``clk_core``  counter value of the current slot
====================  =========  =====  ============  ====================================================

Management link (east edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  =========  =====  ============  ====================================
name                direction  width  clock         meaning
==================  =========  =====  ============  ====================================
``mgmt_rx_valid``   in         1      ``clk_mgmt``  command flit valid
``mgmt_rx_data``    in         64     ``clk_mgmt``  command flit
``mgmt_rx_last``    in         1      ``clk_mgmt``  last flit of a packet
``mgmt_rx_credit``  out        1      ``clk_mgmt``  one cycle high returns one rx credit
``mgmt_tx_valid``   out        1      ``clk_mgmt``  status flit valid
``mgmt_tx_data``    out        64     ``clk_mgmt``  status flit
``mgmt_tx_last``    out        1      ``clk_mgmt``  last flit of a packet
``mgmt_tx_credit``  in         1      ``clk_mgmt``  one cycle high grants one tx credit
==================  =========  =====  ============  ====================================

Block state
-----------

The controller sees the block's state in every status packet. We use these terms throughout.

=====================  ==============================================================================
state                  meaning
=====================  ==============================================================================
frozen                 ``drn_freeze`` is high
tenant valid           the units hold a restored tenant that may run, set when a swap with restore ends with SWAP_DONE, cleared when a PREEMPT is accepted and by a core reset
current slot           slot of the tenant in the units, set to the incoming slot when a swap with restore ends with SWAP_DONE, 0 after a core reset
slot valid (32 bits)   the slot holds a complete image, set by a completed save or by a CTX_WRITE of row 7, cleared by CLEAR and by a core reset
swap in progress       from the acceptance of a PREEMPT to its status
counters fetched       24 flags, one per (unit, index), cleared at each release and set by a loop-counter request for that counter, all set after a core reset
=====================  ==============================================================================

Management link protocol
------------------------

Flits and credits
~~~~~~~~~~~~~~~~~

- Flits are 64 bits with valid and last. A packet is one or more flits, the last with last high.
- The partner sends a flit on rx only while it holds an rx credit, and spends one per flit. It holds none after a management reset. The block grants all 8 once its management port has opened, with ``mgmt_rx_credit`` high in each of 8 consecutive cycles (section Management reset alone).
- The block then pulses ``mgmt_rx_credit`` high for one cycle for each flit it has freed, at most one a cycle. Flits freed by a flush or dropped at a core reset are credited back the same way.
- The block sends a flit on tx only while it holds a tx credit. It holds 8 after a management reset and gains one in each cycle in which ``mgmt_tx_credit`` is high.
- A status packet is sent only when it is whole in the block and the block holds credits for all its flits. Its flits then go out on consecutive cycles.
- After a completion status (SWAP_DONE, CRC_ERROR or AXI_ERROR) the block starts no other status packet until the tx credit of the completion's last flit is back. A PREEMPT that arrives before that credit is back waits in the decoder, and every later command waits behind it. The partner must return a tx credit only for a flit it has consumed, and a partner that holds credits back holds back every later status too.
- The command FIFO passes whole packets only. A packet longer than four flits is kept as its first four flits, which the decoder answers with BAD_LENGTH, or with BAD_OPCODE when its opcode is unknown. Its remaining flits are dropped and their credits returned.

Command packets
~~~~~~~~~~~~~~~

The header flit carries these fields. Bits a command does not use are ignored.

=========  ===============================================================
bits       field
=========  ===============================================================
[63:60]    opcode
[59:52]    tag, returned in the status
[51:47]    slot (the outgoing slot for PREEMPT)
[46:42]    incoming slot for PREEMPT
[45:42]    row for CTX_WRITE and CTX_READ
[41]       save (PREEMPT)
[40]       restore (PREEMPT)
[39]       hold, stay frozen after a successful restore (PREEMPT)
=========  ===============================================================

==========  ======  =====  ==========================================================================
command     opcode  flits  action
==========  ======  =====  ==========================================================================
CTX_WRITE   0x1     3      writes a 128-bit row of a slot, flit 2 is bits [63:0] and flit 3 bits [127:64], writing row 7 sets the slot valid
CTX_READ    0x2     1      reads a row, answered by a 3-flit packet (status header, bits [63:0], bits [127:64])
PREEMPT     0x3     1      drains, freezes, saves the outgoing tenant and restores the incoming one (section Preempt sequence)
RESUME      0x4     1      releases freeze and the drains
CLEAR       0x5     1      clears the slot valid bit
QUERY       0x6     1      answers a status only
==========  ======  =====  ==========================================================================

Every other opcode, the status opcode 0x8 included, is answered with BAD_OPCODE. A packet whose flit count is wrong for its opcode is answered with BAD_LENGTH and has no other effect. Every command takes effect whole or not at all.

Status packets
~~~~~~~~~~~~~~

A status packet has two flits, except the answer to CTX_READ, which has three.

=====================  =========  ================================================================
flit                   bits       field
=====================  =========  ================================================================
header                 [63:60]    0x8
header                 [59:52]    tag of the command answered
header                 [51:48]    status code
header                 [47]       CORE_RST, set in the first status after a core reset
header                 [46]       LINK_RST, set in the first status after a management reset
header                 [45:41]    current slot
header                 [40]       frozen
header                 [39]       tenant valid
header                 [38:0]     0
second                 [31:0]     image CRC of the save for SWAP_DONE, or of the restored image when the swap has no save, computed restore CRC for CRC_ERROR, else 0
second                 [63:32]    0
second, CTX_READ       [63:0]     row bits [63:0], followed by a third flit with bits [127:64]
=====================  =========  ================================================================

The status fields describe the state when the status is written, after the command's own effect. CORE_RST and LINK_RST are the exception: they are set in the first status packet that the block passes to the link after the reset, which may be a completion status sent again.

====  ===========  ==================================================================
code  name         meaning
====  ===========  ==================================================================
0     OK           command done (CTX_WRITE, CTX_READ, RESUME, CLEAR, QUERY)
1     SWAP_DONE    a PREEMPT ended successfully
2     BUSY         refused while a swap or a drain runs, or before the counters are fetched
3     BAD_SLOT     restore of a slot that is not valid
4     CRC_ERROR    the restored image's CRC does not match row 7 of the incoming slot
5     BAD_OPCODE   unknown opcode
6     BAD_LENGTH   wrong packet length for the opcode
7     REFUSED      refused in the present state
8     AXI_ERROR    a write or read response of the swap was not OKAY
====  ===========  ==================================================================

Outcome of each command
~~~~~~~~~~~~~~~~~~~~~~~

Each command gets one status. A PREEMPT that is accepted is answered when its swap ends, and every other status is written when the command is handled. Commands other than PREEMPT are handled while a swap is in progress, so their statuses can come before the status of an earlier PREEMPT. A swap's release, current slot and tenant valid change when its swap ends, before its completion status is written, so a status that comes before the completion status may already show them. Among all other statuses the order is the command order. The tag tells the controller which command a status answers.

The conditions of a PREEMPT are checked in the order of this table, and the first that holds gives the answer.

=================================================================================  ==========
condition                                                                          status
=================================================================================  ==========
a swap is in progress, or the drain after a core reset has not yet frozen          BUSY
a counter fetched flag is clear                                                    BUSY
neither save nor restore is set                                                    REFUSED
restore is set and the incoming slot is not valid                                  BAD_SLOT
save is set and the tenant is not valid                                            REFUSED
save is set and the block is frozen                                                REFUSED
save and restore are both set and the two slots are equal                          REFUSED
otherwise the PREEMPT is accepted and answered at the end of the swap              see below
=================================================================================  ==========

A save while frozen is refused because the loop counters of a tenant that was restored and held are still only in the context table, not in the units, so a snapshot would capture the wrong counters.

==============================================================  ============================================================
end of an accepted PREEMPT                                      result
==============================================================  ============================================================
restore asked, CRC matches, every response OKAY                  SWAP_DONE, tenant valid, current slot is the incoming slot, released unless hold
save only, every response OKAY                                  SWAP_DONE, stays frozen, tenant not valid
restore CRC does not match                                      CRC_ERROR, stays frozen, tenant not valid, semaphores not written back
a response of the restore's reads was not OKAY                   AXI_ERROR, stays frozen, tenant not valid, semaphores not written back, the save of the same swap recorded
a response of the save's writes was not OKAY                     AXI_ERROR, stays frozen, tenant not valid, semaphores not written back, the save not recorded and the outgoing slot's valid bit cleared
==============================================================  ============================================================

The block keeps apart the errors of the save's writes and of the restore's reads. An AXI error does not stop the swap early. Every burst is still issued and every response taken, and the status follows. An AXI error takes precedence over a CRC mismatch.

A save is recorded when all its own write responses were OKAY. Its slot's row 7 is then written with the image CRC and length and its valid bit is set, whatever the restore's reads or CRC check give.

A save with a write response that was not OKAY has overwritten part of the outgoing slot's image in memory, so the block clears that slot's valid bit at the end of the swap and leaves its row 7 as it was. A later restore of the slot is answered BAD_SLOT until the controller has saved it again or rewritten its row 7.

Other commands:

- CTX_WRITE and CLEAR of a slot that a swap in progress uses (its outgoing slot if save is set, its incoming slot if restore is set) answer BUSY and change nothing. Otherwise they answer OK.
- CTX_READ answers OK with the row as the table holds it, for every slot, valid or not.
- RESUME answers OK and releases if the block is frozen, the tenant is valid and no swap is in progress. Otherwise it answers REFUSED.
- QUERY answers OK.

Preempt sequence
----------------

Drain and freeze
~~~~~~~~~~~~~~~~

The requests and acknowledges are levels in a four-phase handshake. A request rises only while its acknowledge is low, stays high until the release, and the acknowledge follows it.

1. ``drn_issue_req`` rises, and the block waits for ``drn_issue_ack``.
2. ``drn_mtx_req``, ``drn_vec_req``, ``drn_dma_ld_req`` and ``drn_dma_st_req`` rise in that order, each after the previous acknowledge is high.
3. ``drn_freeze`` rises 2 cycles after ``drn_dma_st_ack`` is first high at the port.
4. The block samples ``drn_lc_mtx``, ``drn_lc_vec`` and ``drn_lc_dma`` once, at the rising edge that ends the first cycle in which ``drn_freeze`` is high at the port. The units must hold them stable from ``drn_dma_st_ack`` rising until the release.

If the block is already frozen when a PREEMPT is accepted, the requests and ``drn_freeze`` stay high and steps 1 to 4 are skipped. Only a restore can be accepted then.

Save, streams and restore
~~~~~~~~~~~~~~~~~~~~~~~~~

1. With save set, the block writes the sampled counters to rows 0 to 5 of the outgoing slot and reads the semaphore word (unit 2, address 0, tag 4) into the outgoing slot's semaphore shadow.
2. The stream engines move the images (section Images).
3. With save set and every write response OKAY, row 7 of the outgoing slot is written with the image CRC and length and its valid bit is set.
4. With restore set, the block compares the restored image's CRC with row 7 of the incoming slot. If they match and every response was OKAY, it writes the incoming slot's semaphore shadow to unit 2, address 0, with every strobe set.
5. The block releases, unless hold is set or the swap failed or restore was not set, and then writes the status.

Release
~~~~~~~

At a release ``drn_freeze`` and all five requests fall in the same cycle. A release follows a successful restore without hold, or a RESUME. Every release therefore follows a restore, and after each release the units must fetch all 24 counters. A fall of ``drn_freeze`` while ``drn_issue_req`` stays high is not a release. It happens only at a core reset (section Core reset alone).

Loop-counter port
~~~~~~~~~~~~~~~~~

- A request (``drn_lc_req_valid`` high) may come in every cycle. It reads counter ``drn_lc_req_index`` of unit ``drn_lc_req_unit`` of the current slot.
- The response is at the port 4 cycles after the request, with ``drn_lc_rsp_valid`` high for one cycle. Responses are in request order, one per request.
- Unit 3 is answered with data 0.
- A request that is at the port in the last cycle in which ``drn_freeze`` is high at a release, or later, sets that counter's fetched flag. A request for unit 3 sets none.
- A request is answered only while the core domain is out of reset and its port is open. For this port the core is in reset from the fall of ``rst_core_n`` until the core port reopens, at the 7th rising edge of ``clk_core`` after ``rst_core_n`` rises, or later while status packets from before the reset are still being sent (section Port closing). A request made in that time gets no response and sets no flag, and neither does an earlier request whose response would fall due after the port has closed.
- The units fetch counters only after a release, and after a core reset no release comes before a restore completes, so they never need an answer while the core is in reset.

Images
------

Image layout
~~~~~~~~~~~~

- A slot's image is the bytes of its live ranges (rows 8 to 15) concatenated in list order. Its length L is the sum of the range lengths. An empty image (range count 0) moves no data and its CRC is 0.
- Image byte x is at memory byte address base + x, where base is row 6's field shifted left by 12.
- The range list is the controller's duty: accumulator ranges first, then scratchpad ranges, each list sorted by start address and free of overlaps, every length at least 1, unit 0 or 1, at most 16 ranges. The block does not check it, and a list that breaks these rules gives an unspecified image.
- The save takes the outgoing slot's rows 6 and 8 to 15, and the restore the incoming slot's. Row 7's length is written by a save and is not used by a restore.

Segments
~~~~~~~~

- With both save and restore, engines 0 and 1 save and engines 2 and 3 restore. The cut is C = roundup_4KB(max(Ls, Lr) / 2). Save engine k moves image offsets [kC, min((k+1)C, Ls)), restore engine 2+k moves [kC, min((k+1)C, Lr)). A segment may be empty.
- With save only or restore only, all four engines work on the one image with C = roundup_4KB(L / 4), engine k on [kC, min((k+1)C, L)).

AXI use
~~~~~~~

- Bursts are INCR of 1 to 4 beats of 64 bytes. A burst starts on a 256-byte boundary, never crosses one, and ends at the segment's end. Because images are 4 KB aligned and cuts are multiples of 4 KB, every segment starts on such a boundary.
- ``axi_wstrb`` covers exactly the image bytes. Only the last beat of an image can be partly strobed. Reads always fetch whole beats.
- The save engines take AW and W in turn, burst by burst, round robin among the engines that have a burst ready. W bursts follow the order of their AW, and the beats of one burst are never interleaved with another's. A gap between the beats of one burst is legal, though the block aims to leave none. A burst's AW may come before, with or after its first W beat.
- Restore engines issue AR in turn, burst by burst. An engine issues an AR only when its staging buffer has room for the whole burst, so ``axi_rready`` is high whenever the port is open. R bursts arrive in AR order because they share one ID, and a FIFO of issued bursts routes each beat to its engine.
- ``axi_bready`` is high whenever the port is open.
- The read beats outstanding are bounded by the staging buffer at 64 per engine, which is at most 16 four-beat bursts and a segment's short last burst. The block does not bound the writes outstanding.

Snapshot use
~~~~~~~~~~~~

- A save engine reads whole 64-byte words covering its piece and keeps only the image bytes. It moves to another unit only after all its reads of the previous unit have returned.
- A restore engine writes 64-byte words with strobes that cover exactly the range bytes.
- Responses of one tag return in request order. Responses of different tags may return in any order.
- ``snp_rd_rsp_ready`` may be low, and a unit holds its response until it is taken. ``snp_rd_req_ready`` and ``snp_wr_ready`` may be low for any number of cycles.
- A unit applies the writes it accepts in order, and a read it accepts after a write to the same word returns the written data.
- A restore engine writes word (u, w) only when, for every save engine s still running, (u, w) lies outside s's remaining interval [(u_s, w_s), (uend_s, wend_s)] in (unit, word address) order. Here (u_s, w_s) is the lowest word whose read response s has not yet received, reads in flight counting as unread, and (uend_s, wend_s) is the last word of s's segment. Every save therefore reads each word before a restore writes it.

CRC
~~~

The image CRC is CRC-32 of IEEE 802.3 (reflected, polynomial 0xEDB88320, initial value 0xFFFFFFFF, final XOR 0xFFFFFFFF), the value zlib's crc32 gives over the image bytes in image order.

Context table and semaphore shadow
----------------------------------

The context table holds 32 slots of 16 rows of 128 bits in two 256x128 macros. Even rows are in ``u_ram0`` and odd rows in ``u_ram1``, each at address slot * 8 + row / 2.

=======  ============  ===================================================================================
row      bits          content
=======  ============  ===================================================================================
0 to 5   all           loop state. Counter i of unit u (0 matrix, 1 vector, 2 DMA) is in row 2u + i/4, bits [32(i mod 4)+31 : 32(i mod 4)]
6        [27:0]        image base address bits [39:12]
6        [32:28]       range count, 0 to 16
6        others        0
7        [31:0]        image CRC
7        [57:32]       image length in bytes
7        others        0
8 to 15  64 per range  range j in row 8 + j/2, bits [64(j mod 2)+63 : 64(j mod 2)]
=======  ============  ===================================================================================

================  ==========================================
range bits        field
================  ==========================================
[23:0]            start byte address within the unit
[47:24]           length in bytes, at least 1
[49:48]           unit, 0 accumulators or 1 scratchpad
[63:50]           0
================  ==========================================

Bits given as 0 are stored as written and returned by CTX_READ, and the block ignores them.

The semaphore shadow holds 32 slots of 16 words of 32 bits in two 256x32 macros. Even words are in ``u_ram0`` and odd words in ``u_ram1``, each at address slot * 8 + word / 2. A tenant's semaphores are the one snapshot word at unit 2, address 0, with semaphore w in bits [32w+31:32w]. No command reads or writes the shadow. It holds what the slot's last save read. Next to it, one flag per slot records that the slot's semaphores were saved. A save sets the flag once the semaphore word is in the shadow, and a CTX_WRITE of row 7, a CLEAR and a core reset clear it. A restore of a slot whose flag is set writes the word from the shadow. A restore of a slot whose flag is clear, such as a slot made valid by a CTX_WRITE of row 7, does not read the shadow and writes all-zero semaphores, with every strobe set.

A core reset clears the 32 slot valid bits but leaves the contents of both tables.

Where requests meet
-------------------

================================================================  ==========================================================================
case                                                              outcome
================================================================  ==========================================================================
several clients want the context table in one cycle               granted in this order: loop-counter requests, snapshot unit, stream scheduler, management commands. A waiting client keeps its request, so loop-counter requests in every cycle hold back every other client, commands and a running swap among them, until a cycle comes without one.
a read and a write of one row in one cycle                        the one granted first goes first. A read returns the row as written by every write granted before it.
loop-counter request and CTX_WRITE of that row in one cycle       the loop-counter read goes first and returns the old row
loop-counter requests during a swap                               answered as always, from the current slot as the table holds it at the grant. Against the swap's loop-state write of that slot the order is free. They set no fetched flag before the release.
CTX_READ of a row that a swap in progress writes                  allowed. The read returns the old or the new row (order free).
CTX_WRITE or CLEAR of a slot a swap in progress uses              BUSY, nothing changed
CTX_WRITE or CLEAR of any other slot during a swap                done and answered OK while the swap runs
PREEMPT while a swap is in progress                               BUSY, the running swap is unaffected
PREEMPT after a release before all 24 counters are fetched        BUSY
RESUME while a swap is in progress                                REFUSED
a save's read and a restore's write of one snapshot word          the read response reaches the save engine before the write is issued
two restore engines writing one word (a cut inside a word)        the strobes are disjoint, order free
two save engines reading one word                                 both get the outgoing tenant's data
semaphore read and write against the streams                      the read comes before any stream request and the write after every stream transfer, so they never meet
snapshot responses of different tags or units                     any order. Within one tag, request order.
W bursts of the two save engines                                  alternate burst by burst when both are ready, otherwise order free. W follows AW order, never interleaved.
R bursts for the two restore engines                              arrive in AR order and are routed by the FIFO of issued bursts
status of an accepted PREEMPT against statuses of later commands  the later commands' statuses may come first
================================================================  ==========================================================================

Resets
------

Each reset is asynchronous at its pin and is synchronized, both assertion and release, by three flops clocked by its domain's clock. A pipelined tree of one or two register stages carries it to each unit, so every reset edge inside the block falls on a clock edge. Each reset is also synchronized into the other domain, where it resets the halves of the two clock-crossing FIFOs, the link's drop logic and the decoder's framing.

Port closing
~~~~~~~~~~~~

Every port has a port-open flop. It falls on the first clock edge after the synchronized reset asserts, one cycle before any logic behind the port is reset, and rises one cycle after that logic has left reset. While it is low, the port's valid, ready and credit outputs are low and its inputs are ignored. No port therefore accepts or offers a transfer while the logic behind it is in reset, and outputs to live neighbours change only on clock edges.

Counted in rising edges of the port's clock from the pin edge, the first of which may be missed when the pin changes inside the first flop's setup window:

=================================================  =================================
event                                              rising edge after the pin edge
=================================================  =================================
port closes after the pin falls                    4th or 5th
logic behind the port enters reset                 5th or 6th
port opens after the pin rises                     7th or 8th
=================================================  =================================

A port works normally until it closes, so transfers may still complete in the first cycles after the pin falls.

The reopening delay is the same in both domains, 7 rising edges of the domain's clock after its pin rises (8 when the first is missed), for a pin held low at least the minimum below and, at a core reset, no status packet in the response FIFO. The first open cycle is the one that follows that edge. A shorter pulse is stretched inside the block until the clock-crossing FIFOs have been flushed on both sides, and its port reopens later.

Status packets in the response FIFO at a core reset keep the core in reset while the link sends them (section Core reset alone). The core port then reopens at most 7 cycles of ``clk_mgmt`` after the last of their flits is at the pins. They are at most 8 flits, which leave one a cycle, so after a pulse of at least the minimum the core port reopens at most 12 cycles of ``clk_mgmt`` (30 ns) after ``rst_core_n`` rises.

- Core port. ``axi_rready``, ``axi_bready`` and ``snp_rd_rsp_ready`` rise in the first open cycle, which is the first cycle after a core reset as the ports see it. A loop-counter request or a transfer in that cycle is taken normally.
- Management port. The link's outputs follow the port-open flop by one cycle. The first ``mgmt_rx_credit`` pulse, and the first flit of a waiting status, are therefore at the pins in the cycle after the 8th rising edge of ``clk_mgmt`` after ``rst_mgmt_n`` rises.

Each reset pin must stay low for at least 8 cycles of ``clk_mgmt`` (20 ns), with both clocks running. This covers the synchronizer, the tree and the reset's copy in the other domain, and keeps every unit in reset together for at least one cycle, as "Addressing the Challenges of Reset Verification in SoC Designs" (section II.B.iv) asks of a staged reset. At power-on the outputs are unknown until the port closes for the first time.

Core reset alone
~~~~~~~~~~~~~~~~

In mid-traffic:

- The AXI and snapshot ports close. Transfers already accepted are abandoned with the swap. The network interface is reset with ``rst_core_n`` and the snapshot units cancel their outstanding requests and responses, so nothing from before the reset reaches the block afterwards.
- The loop-counter response output closes. Requests whose responses fall due after it closes get none, and requests made before the core port reopens get none (section Loop-counter port).
- The drain outputs take their reset values: ``drn_issue_req`` high, the other four requests low, ``drn_freeze`` low.
- The swap in progress and its status are lost. The rows and image of the slots it used may be partly written.
- The command FIFO is flushed in both halves. Flits that arrive for the core while the link sees it in reset are dropped up to the last flit of their packet, so no packet is cut. The link returns the credits of every flushed and dropped flit once it sees the core out of reset.
- The link goes on sending the whole status packets in the response FIFO for as long as it never has to wait to start the next one. The response FIFO is then flushed in both halves, with any packet that would have to wait for tx credits or for the credit of a completion status sent before it. Statuses of commands handled before the reset can therefore arrive until the core port reopens, and the reset does not set CORE_RST in them.
- The management link stays up. The partner keeps its credits, since the flits it sent on them are dropped or flushed and their credits returned.

After the reset:

- The block waits for ``drn_issue_ack``, then raises ``drn_mtx_req``, ``drn_vec_req``, ``drn_dma_ld_req`` and ``drn_dma_st_req`` in order, each after the previous acknowledge, and raises ``drn_freeze``. Issue stays stopped. Each request rises only once its own acknowledge has fallen.
- The block is then frozen with no tenant, current slot 0, every slot invalid and every counter flag set. The interrupted run is lost. A save and RESUME are refused until a restore-only PREEMPT completes. A slot is made valid again by writing its row 7.
- The first status has CORE_RST set.
- A command whose first flit arrives in the first cycle the link sees the core out of reset is handled normally. A PREEMPT before the drain has frozen answers BUSY.

Management reset alone
~~~~~~~~~~~~~~~~~~~~~~

In mid-traffic:

- The link, its credit counters, both FIFOs in both halves and the decoder's packet framing are reset. Commands not yet handled are lost without a status, except the one command that the decoder holds (a PREEMPT waiting for the credit of a completion status, or any command waiting for room in the status queue). It is handled after the reset, ahead of every command received after the reset. A status packet being sent is cut at the tx port.
- A swap in progress runs on and finishes.
- The completion status of a PREEMPT (SWAP_DONE, CRC_ERROR or AXI_ERROR) is kept in the core domain until the tx credit of its last flit comes back. If that credit has not come back when the management reset comes, the status is sent again, ahead of the answer to any command received after the reset. A status can therefore arrive twice. Other statuses are not sent again.
- The core domain's ports and the drain state are untouched.

After the reset:

- The partner holds no rx credit and the block holds 8 tx credits. Once the port has opened (section Port closing), the block pulses ``mgmt_rx_credit`` in 8 consecutive cycles, which grants the partner its 8 rx credits, and it may send a status. Since the partner has no credit before then, no flit reaches the rx port while it is closed.
- The first status has LINK_RST set.
- A flit on rx in the cycle after the first credit pulse is taken normally.

Both resets together are a power-on reset. Every slot is then invalid and both tables hold unspecified contents.
