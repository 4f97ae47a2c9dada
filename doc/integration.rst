Integration notes
=================

Each compute cluster holds one ``tongs_cse``. It sits between the cluster's network interface, its matrix and vector units, the cluster controller at the far end of the management link, and the package's bumps. The block meets its interface note (doc/interface.rst) and its plan (doc/plan.rst) only if the chip provides what these notes list.

Clocks and resets
-----------------

- Each reset pin is asserted for at least the minimum time of the interface note (section Port closing), with both clocks running. Assertion is synchronous inside the block, so a reset without a running clock, or shorter than that time, may be missed or reach the units unevenly.
- The network interface that serves the AXI port is reset with ``rst_core_n``. No transaction then outlives a core reset at either end. The block closes its AXI port a few cycles after the pin falls (interface note, section Port closing), and a valid that falls there without a handshake is part of the reset, not a protocol error.
- The link partner resets its credit counters with ``rst_mgmt_n``. It then holds no rx credit and grants the block 8 tx credits, which the block assumes it holds. It sends its first flit only after the block has returned a credit. The block grants all 8 with ``mgmt_rx_credit`` pulses in 8 consecutive cycles, the first in the cycle after the 8th rising edge of ``clk_mgmt`` after the pin rises (interface note, section Port closing).
- The partner can receive from that cycle on, because a held completion status may be sent at once.
- A core reset leaves the partner's credits alone. Flits it sends while the block sees the core in reset are dropped and credited back.
- In shift mode both clock ports carry the one shift clock. The two ports need not be balanced against each other, because every chain crosses between the domains at most once, through a lockup latch.

Port budgets and clock arrival
------------------------------

The port budgets (plan, section Port budgets) count from the mean clock arrival at the block's port registers. The block's timing view gives that arrival as each clock's latency, at most the insertion limit of the plan's section Clock tree, and the chip's clock tree balances the block's clock pins to it. The neighbours then see the external delays of the budget table, measured from their own registers.

Matrix and vector units
-----------------------

Snapshot ports:

- Unit code 0 reaches the accumulators, 1 the scratchpad and 2 the semaphores.
- Responses of one tag return in request order. A stream engine never has reads to two units outstanding at once, so a unit that answers its own requests in order meets this.
- On a core reset the units' snapshot interfaces cancel every outstanding request and response without clearing tenant state. The cancel is complete while ``rst_core_n`` is still low, so no response from before the reset is pending when the port opens. In the cycles before the block's port closes a unit may accept or refuse transfers, and it cancels whatever it accepted.

Drain and loop counters:

- The requests and acknowledges form a four-phase handshake. An acknowledge rises only after its request and falls only after its request has fallen.
- ``drn_lc_mtx``, ``drn_lc_vec`` and ``drn_lc_dma`` stay stable from the rise of ``drn_dma_st_ack`` until the release.
- The units fetch all 24 loop counters after each release, which always follows a restore. A new PREEMPT is refused with BUSY until they have. The units may fetch in any order and may repeat a request.
- A fall of ``drn_freeze`` while ``drn_issue_req`` stays high is a core reset, not a release. The units do not fetch counters then, stay stopped, and answer the drain requests that follow. A fetch in progress at a core reset is abandoned.
- A loop-counter request gets no response while the core is in reset, which lasts until ``axi_rready`` and ``snp_rd_rsp_ready`` rise again, 7 rising edges of ``clk_core`` after ``rst_core_n`` rises. The units need none then, because no release comes after a core reset before a restore completes.

Memory
------

- The swap figure of the plan (section Swap cycles) assumes a memory read latency of 8 cycles at the AXI port. The read rate holds up to about 110 cycles (plan, section Memory latency). A memory behind a loaded router that exceeds this slows every restore.
- The network interface accepts a burst's W data before, with or after its AW, returns the IDs the block issued, and may reorder responses across IDs. The block uses one write ID and one read ID.
- Images are 4 KB aligned in memory.

Cluster controller
------------------

- Every command gets one status, matched by its tag. The status of an accepted PREEMPT comes when its swap ends and can follow the statuses of later commands. Tags of outstanding commands must differ.
- A status can arrive twice after a management reset. The block sends an unconfirmed completion status again, and the second copy has LINK_RST set. The controller drops a status whose command it has already seen answered.
- After a management reset the controller sends QUERY first. A replayed completion status always comes before the answer. The controller reissues an outstanding PREEMPT only if no completion for it arrived before that answer, and a BUSY answer to the reissued PREEMPT means the first one is still running.
- A PREEMPT in progress at a core reset gets no status. The controller learns of the reset from the chip's reset controller, or from CORE_RST in the next status. To recover it makes a slot valid again by writing its row 7 and restores it with a restore-only PREEMPT. Rows and images of the slots that the interrupted swap used may be partly written and must be rewritten first.
- The range lists must follow the rules of the interface note (section Image layout). No command writes the semaphore shadow, so restore only slots that a save has filled unless unspecified semaphores are acceptable.

Floorplan and package
---------------------

- The chip places the cluster's thermal sensor and droop detector in the block's keep-out (plan, section Keep-out) and routes them there. The block has no cells and no M1 to M8 inside it. M9 straps may cross it.
- No bump sits over the keep-out.
- The block is placed so that a site of the package's 45 um bump grid falls at the keep-out's centre (plan, section Bumps), with VDD and VSS alternating as the block's grid expects.
- The block's IR-drop limit (plan, section IR drop) runs from its bumps to its cells. Any drop in the package and above the bumps belongs to the chip's own share.
- Pins are on the edges of the plan's section Pins: AXI south toward the router, snapshot north toward the matrix and vector units, drain west, management link and scan east.
