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
- The partner returns a tx credit only for a flit it has consumed. A completion status counts as delivered when the credit of its last flit comes back. Until then the block sends no other status, and handles no PREEMPT: one that arrives waits in the decoder, with every later command behind it.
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
- A loop-counter request gets no response while the core is in reset, which lasts until ``axi_rready`` and ``snp_rd_rsp_ready`` rise again. That is 7 rising edges of ``clk_core`` after ``rst_core_n`` rises, or up to 12 cycles of ``clk_mgmt`` (30 ns) after it while the management link still sends statuses from before the reset (interface note, section Port closing). The units need none then, because no release comes after a core reset before a restore completes.

Memory
------

- The swap figure of the plan (section Swap cycles) assumes a memory read latency of 8 cycles at the AXI port. The read rate holds up to about 110 cycles (plan, section Memory latency). A memory behind a loaded router that exceeds this slows every restore.
- The network interface accepts a burst's W data before, with or after its AW, returns the IDs the block issued, and may reorder responses across IDs. The block uses one write ID and one read ID.
- Images are 4 KB aligned in memory.

Cluster controller
------------------

- Every command gets one status, matched by its tag. The status of an accepted PREEMPT comes when its swap ends and can follow the statuses of later commands. Tags of outstanding commands must differ.
- A status can arrive twice after a management reset. The block sends an unconfirmed completion status again, and the second copy has LINK_RST set. The controller drops a status whose command it has already seen answered.
- After a management reset the controller sends QUERY first. A replayed completion status always comes before the answer. An outstanding PREEMPT may be handled after the reset, so the QUERY's answer may already show it accepted. The controller reissues an outstanding PREEMPT only if no completion for it arrived before that answer, and a BUSY answer to the reissued PREEMPT means the first one is still running.
- Statuses of commands handled before a core reset may still arrive after it, until the core port reopens, and the reset does not set CORE_RST in them (interface note, section Core reset alone). Every other command outstanding at the reset gets no status, one whose status would have to wait for tx credits or for the credit of an earlier completion status included.
- A PREEMPT in progress at a core reset gets no status. The controller learns of the reset from the chip's reset controller, or from CORE_RST in the next status. To recover it makes a slot valid again by writing its row 7 and restores it with a restore-only PREEMPT. Rows and images of the slots that the interrupted swap used may be partly written and must be rewritten first.
- The range lists must follow the rules of the interface note (section Image layout). No command writes the semaphore shadow, so restore only slots that a save has filled unless unspecified semaphores are acceptable.

Floorplan and package
---------------------

- The chip places the cluster's thermal sensor and droop detector in the block's keep-out (plan, section Keep-out) and routes them there. The block has no cells and no M1 to M8 inside it. M9 straps may cross it.
- No bump sits over the keep-out.
- The block is placed so that a site of the package's 45 um bump grid falls at the keep-out's centre (plan, section Bumps), with VDD and VSS alternating as the block's grid expects.
- The block's IR-drop limit (plan, section IR drop) runs from its bumps to its cells. Any drop in the package and above the bumps belongs to the chip's own share.
- Pins are on the edges of the plan's section Pins: AXI south toward the router, snapshot north toward the matrix and vector units, drain west, management link and scan east.

Hand-off views
--------------

The chip places ``tongs_cse`` as a hard block. Besides the GDS of the final stage, the integration needs an
abstract, a netlist, the constraints and, for each corner, a timing model and the parasitics. ``make views`` writes
them into ``build/tongs_cse/views`` from the routed database of the final stage, with ``flow/views.tcl``.

Views
~~~~~

================================  =================  =====================================================  ==========================================
file                              corner             contents                                               made by
================================  =================  =====================================================  ==========================================
``final/final.gds``               all                layout, with the cells' and SRAMs' layout merged in    ``make final``
``views/tongs_cse.lef``           all                outline, signal pins on M4 and M5, VDD and VSS on M9,  ``write_abstract_lef -bloat_occupied_layers``
                                                     obstructions on every layer in use                     and the keep-out opened on M1 to M8
``views/tongs_cse.v``             all                netlist without fill and tap cells                     ``write_verilog -remove_cells``
``views/tongs_cse.sdc``           all                functional constraints, every value resolved           ``write_sdc`` in the SS functional session
``views/tongs_cse_shift.sdc``     all                shift constraints, every value resolved                ``write_sdc`` in the SS shift session
``views/tongs_cse_slow.lib``      SS, 0.63 V, 100 C  timing model: checks and arcs at the ports, clock      ``write_timing_model``
                                                     latency, pin loads and limits
``views/tongs_cse_typical.lib``   TT, 0.70 V, 25 C   timing model                                           ``write_timing_model``
``views/tongs_cse_fast.lib``      FF, 0.77 V, 0 C    timing model                                           ``write_timing_model``
``views/tongs_cse_shift_*.lib``   each corner        shift-mode timing model (slow, typical, fast)          ``write_timing_model``
``views/tongs_cse_CORNER.spef``   each corner        parasitics of every net                                ``extract_parasitics``, ``write_spef``
================================  =================  =====================================================  ==========================================

Paths are under ``build/tongs_cse``. The module ``tongs_cse`` has 82 ports, 40 of them buses, or 3,369 pins. Every
timing model has these 3,369 pins, and the LEF has them and VDD and VSS. ``make views`` fails if a session fails or
a file is missing or empty.

How they are made
~~~~~~~~~~~~~~~~~

We run four lines of sessions side by side, each on 4 threads. The first writes the abstract and the netlist. Each
of the others takes one corner: a functional session extracts and writes the SPEF and the model, then a shift
session reads that SPEF and writes the shift model. The two sessions of the SS corner also write the hand-off SDCs.
A corner's session reads only that corner's standard-cell libraries (LVT and SLVT) and the SRAMs' typical
views. With two corners loaded in one session, the fast model took the slow corner's minimum period (1,467 ps for
1,020 ps on ``clk_core``), while its arcs were right.

- The parasitics come from the kit's extraction rules. The kit has one set of rules, so the three SPEF files give
  each of the 163,984 nets the same total capacitance. Couplings can differ in the last digit from one run to the
  next.
- Extraction stops on any short or open in the layout, so views are written only from a clean route.
- The hand-off SDCs are written by the timer from the constraints as read, so they need no file of this
  installation. Their port budgets name register clock pins of the delivered netlist. ``make views`` fails if any
  SDC in the folder sources a file or names an installation path.
- The timing models are written with propagated clocks from a copy of the SDC (``tongs_cse_CORNER_model.sdc`` and
  ``tongs_cse_shift_CORNER_model.sdc`` beside them). The copy leaves out the ``set_driving_cell`` commands, so that no port driver's delay enters the
  arcs, and any command that names an SS library.
- The abstract closes every layer that the block uses over the whole die. The keep-out stays open on M1 to M8, where
  the block has its own obstructions, so that the chip can place and route its thermal sensor and droop detector
  there (plan, section Keep-out).
- ``VIEW_DB`` may name the placed database, for a chip that starts before the block is routed. Those views have
  estimated wires and ideal clocks.

Limits
~~~~~~

- The models keep the SDC's derates, 5% on every cell and 10% on the SRAMs. A chip that applies its own derates to
  the block counts them twice.
- ``write_timing_model`` leaves out exceptions with ``-to`` or ``-through``. In our SDC these are the bounds and
  hold false paths between ``clk_core`` and ``clk_mgmt``, so a model can be tighter than the block where a port
  path crosses between the clocks.
- Without the SDC's drivers, the snapshot response inputs miss hold inside the block (worst slack -18.9 ps at SS,
  -7.2 ps at TT and -4.9 ps at FF on the layout of route-4, against +3.0 ps at FF with the drivers). The models carry
  these hold checks at the pins, so the chip's timing judges them with its real drivers.
- The SDCs carry no comments. The shift models relate every check to ``clk_core``, because the one shift clock is
  defined on both clock ports.
- The abstract obstructs M9 over the whole die, apart from the supply pins, and the implant layers too.
