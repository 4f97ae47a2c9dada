Design review
=============

The plan of ``tongs_cse`` was reviewed before design work by reviewers who had no part in it and saw only the requirements and the plan. A second review worked six more cases through the plan after the first review's fixes. When the power grid became a mesh (rows G1 to G4), the new grid plan was reviewed the same way. Each row below is a fault shown by a concrete case, with its fix in the specification. Where a later fix replaced an earlier one, the row says so. The last column names the bench run or other check that shows the fix. Every bench run named here passes on the RTL as committed.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 32 18

   * - case
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - R1
     - Both tenants always share the accumulators. Holding a restore segment until the overlapping save segment ends turned every swap into a save followed by a restore, about 2,070 cycles.
     - high
     - Save and restore images are cut at the same 4 KB offsets and ordered by address, so a restore trails the save by a few bursts. The first fix compared addresses on the same unit only, and the ordering rule of C1 replaced it.
     - workload, ordering
   * - R2
     - A ready captured a cycle late lets a valid through only every other cycle, so W, snapshot writes and snapshot read requests ran at half rate and the swap took about 2,070 cycles.
     - high
     - A two-entry skid buffer at every valid/ready port, with the raw ready driving only the load enable of the port's output stage.
     - ready_random, and the placed timing of the ready-to-enable paths (place-1)
   * - R3
     - A core reset alone in mid-swap, with AW accepted, half a W burst sent and R and B outstanding. Stale R and B were taken after release, the open W burst swallowed the next save's beats, and the outgoing tenant resumed on half-restored accumulators.
     - high
     - The network interface is reset with ``rst_core_n`` and ports close before the logic behind them resets. The first fix gated the handshakes with the asynchronous reset and froze the units at reset, and C3 and C4 replaced both.
     - core_reset
   * - R4
     - A reset of one domain alone cut link packets, lost the credits of flushed flits and let the next packet complete a half-parsed one.
     - high
     - Credits of flushed and dropped flits return after the reset, flits are dropped to their packet's end, statuses reach the link only whole, and the decoder's framing resets with its FIFO half.
     - link_reset
   * - R5
     - With one AXI ID per restore engine, two bursts for one engine back to back starve the other engine's aligner, and with random return order the swap took 1,300 to 1,365 cycles.
     - medium
     - All restore reads use one ID and alternate between the restore engines burst by burst.
     - reorder
   * - R6
     - Untagged snapshot responses from units of different latency reached the wrong engine, and the CRC taken after the aligner hid it.
     - medium
     - A 3-bit tag on each read request, echoed in the response. An engine changes unit only after all its reads have returned.
     - unit_latency
   * - R7
     - Segments split by bytes with fixed 4-beat bursts made bursts cross a 4 KB boundary.
     - medium
     - Images 4 KB aligned, cuts at 4 KB multiples, bursts on 256-byte boundaries shortened only at segment ends.
     - unit_latency, with the AXI protocol checker in every run
   * - R8
     - A scan chain crossing between the two clock domains relied on zero skew between the two clock ports, which the chip does not balance.
     - medium
     - At most one crossing per chain, through a lockup latch, and one shift clock on both ports.
     - shift-mode timing and the shift simulation of every chain, both with the two ports 300 ps apart
   * - R9
     - The first-cut outline gave 58% utilization with the plan's own areas, and the macro row did not fit.
     - medium
     - The outline is computed from the synthesized area by the formula of the plan's section Outline.
     - floorplan check in CI (utilization, aspect ratio, macro legality)
   * - R10
     - Choosing the engine count by cell count could pick 3 engines, which miss the swap limit, or 5, which the ports cannot use.
     - medium
     - ``NUM_ENGINES`` stays at 4 and the planned cell count follows the first synthesis.
     - first synthesis in runs/, workload
   * - R11
     - The staging buffers keep R full only up to about 110 cycles of memory latency, which the bench's 8 cycles cannot show.
     - medium
     - The plan states the latency the swap figure assumes and the bound, and the integration notes pass both on.
     - latency100
   * - C1
     - An outgoing image of 16 KB of accumulators and scratchpad 0x10000 to 0x1BFFF, an incoming one of 16 KB of accumulators and 0x0C000 to 0x17FFF, both cut at 32 KB. Restore engine 1 writes 0x10000 while save engine 0 is still on the accumulators, so a same-unit check passes it, and save engine 0 reads the overwritten bytes later under a matching CRC.
     - high
     - A restore write waits until its word lies outside the remaining (unit, word) interval of every running save engine, with reads in flight counted as unread. This rule across units replaces the plan's same-unit check.
     - ordering with this layout, checking that each word is read before it is written, and the ordering model (doc/models.rst)
   * - C2
     - A second PREEMPT queued behind the first drains the units right after the release, before they have fetched the restored counters, so the old tenant's counters are saved into the new tenant's slot. No CRC covers loop state.
     - high
     - A PREEMPT answers BUSY until the units have fetched all 24 counters since the last release, and the units must fetch them after each release. The plan had no such rule.
     - back_to_back
   * - C3
     - The asynchronous reset dropped a snapshot ready inside a live unit's setup window, and the reset synchronizer's falling output could make the first tree registers metastable, so units entered reset a cycle apart with a macro write in progress.
     - high
     - Reset assertion is synchronized as well as release. Port-open flops close the handshakes on a clock edge one cycle before the logic resets and open them one cycle after it leaves reset. This replaces the plan's asynchronous gating of the handshake outputs.
     - core_reset and link_reset, with assertions that handshake outputs change only on clock edges and close before the logic resets
   * - C4
     - A core reset while a tenant runs froze the units without a drain, so its counters were never saved, and a resume then ran it on old counters without an error.
     - high
     - After a core reset the block stops issue and drains before it freezes. The interrupted run is lost, and save and RESUME are refused until a restore-only PREEMPT completes. The plan froze at reset and allowed a resume.
     - core_reset, reset while a tenant runs
   * - C5
     - Snapshot responses held valid through a core reset were taken after release and entered the next save under the same tag.
     - high
     - The units' snapshot interfaces cancel outstanding requests and responses on a core reset without clearing tenant state, finished while the reset is asserted. The plan had no rule for the snapshot side.
     - core_reset, with unit models that cancel on reset and a stale response offered after it
   * - C6
     - A CRC_ERROR status waiting in the response FIFO for a credit was flushed by a management reset, and the controller waited for a status that never came.
     - high
     - Every completion status stays in the core domain until the link reports its last flit sent and is sent again after a management reset, so it may arrive twice. The plan held the status only for a swap still running.
     - link_reset, with the credits withheld before the reset, and the link model (doc/models.rst)

   * - G1
     - The plan's text counted two feed points a bump, left over from the grid of route-6, while the mesh puts four straps of each net in every pad. With two points and the logic around the keep-out at 22 mW, the drop there reached 17.8 mV, over the 16.8 mV limit.
     - medium
     - The text now counts four points a bump (52 on VDD, 56 on VSS), which ``scripts/bump_sources.tcl`` writes from the grid. Feeding at every crossing of M8 and M9 inside a pad, as the finding proposed, is not taken: one point per strap is the plainer reading of the feed rule and gives the higher drop.
     - sign-off's ir check on route-10 (run signoff-6)
   * - G2
     - M6 straps at a 10.8 um pitch drift 0.8 um a pair against the 5 um M8 pattern, so some stack pads overlap an M6 strap of the other net (a short) or merge with one of their own into a 665 nm tall shape, over the 640 nm of rule M6.W.2.
     - high
     - The grid has no M6 straps. M5 at 5.4 um and the M8 mesh carry their current.
     - DRC on route-11 (run signoff-7)
   * - G3
     - A semaphore SRAM is 8.4 um wide, so at a 5.4 um pitch only one or two VDD straps cross it and their stacks carry its 8.4 mA: about 6.6 mV in stacks and M5 alone, over the 5 mV share of M5 to M7.
     - medium
     - The semaphore SRAMs' columns get an M5 pair between every two, so three pairs cross each.
     - sign-off's ir check on route-10 (run signoff-6)
   * - G4
     - The plan claimed the mesh costs no routing tracks. Stacks on every crossing close an 11-track band of M6 at every M8 strap, 28% of M6 over the whole core, where the old grid closed 6%, and M5 doubles its straps.
     - high
     - Stacks have three cut rows (214 nm pads), and only every other M8 strap of each net comes down, but near the south and north edges and over the semaphore SRAMs. The plan states the losses. Run route-7 showed the failing case: seven-row stacks everywhere took the routed setup slack to -510 ps.
     - global routing of route-7, route-9 and route-10

One further finding was examined and not taken. It counted the clock insertion delay into the AXI output budget and found a violation at SS. Port budgets count from the mean clock arrival at the port registers, so the insertion cancels except for its derate. The finding did show that the insertion target was missing, and the plan now states it (section Clock tree).

Known weaknesses
----------------

- The link recognises a completion status by its status code (SWAP_DONE, CRC_ERROR or AXI_ERROR) when it starts the packet, to hold later statuses until the completion's last credit is back. This holds only while no other command is answered with those codes.
- The decoder confirms a held completion when the count of returned tx credits, carried from ``clk_mgmt`` in Gray code, is 0 to 7 flits past the completion's last flit. It assumes that it samples the count at least once in that window, which holds at the block's clock ratio. The bench and directed runs passed at core periods of 0.7 to 2.4 ns against the 2.5 ns ``clk_mgmt``.
- At a core reset the link discards a status packet that would have to wait for tx credits, or for the credit of an earlier completion status. The link model's decisions (doc/models.rst) keep every whole packet in the response FIFO, so the design departs from the model there. The interface note states what the design does.
- A save engine runs ahead of a layout in which a restore segment starts at words that another save engine has still to read (case C1). The rule keeps the data right but the swap then takes up to about 1,600 cycles (bench run ordering), so the 1,100-cycle figure holds for the workload's layout and not for every layout.
- With a random extra snapshot read latency per read, an overlapped swap takes about 1,400 cycles, because responses of different tags wait behind one another in the shared response buffer. No specification figure covers it.
- The reset tree's ``settled`` flag stays high for one cycle after a flush ends. A management reset pulse shorter than the interface note's minimum (section Port closing) whose synchronised edge lands in that cycle is acknowledged without a flush of its own (doc/verification.rst, section on mutants). In the one trace found, the other domain's reset started the flush anyway. For pulses of at least 8 ``clk_mgmt`` cycles the order of reset and flush is proved. The fix is not made, since the RTL is frozen.
- The routed ECO's results move with changes that should not touch them. Route-18 changed only the fill, which the ECO takes out before it starts, yet its repairs came out differently from route-12's (setup +22.7 against +7.0 ps on the flow's extraction, clk_core skew 99.7 against 81.0 ps).
- The routed setup slack swings widely with small changes ahead of the clock tree: two trials that differed only in which ``scan_en`` loads were regrouped read +6.2 and -104.7 ps on the flow's extraction (run route-5). The ECO's plain setup repair closed the larger miss, but any change to the scripts before routing can move the layout's worst paths (the CRC terms and the aligner selects) by that much.
- The scan_en regrouping after the clock tree once closed loops of buffers in the enable tree (trial a of route-5). The floorplan check on the final DEF found them; it runs in ``make signoff``, not in CI, which stops at placement.
- The power grid meets the static IR limit with little in hand over the overlapped swap (2.14% on VDD and 1.99% on VSS against 2.4%, run signoff-15 on route-24, at 168 mW), but only with M8 coming down to M5 on every other strap. The stacks' pads close M6 tracks, and the global routing of the same grid with stacks on every strap over the logic read -445 ps (run route-9), so the grid and the routing of the engine pin edges are held in a narrow balance.
- The clock-tree stage left 104 buffers (``clkgate_enable*``) on scan_en leaf nets with no load, once it had moved the SE pins they fed to new leaf buffers (run route-11), and the shift-timing script failed on them. Since route-12 the stage takes them out; the script passed on route-12 with 1.2 ps of hold at FF and on route-18 with 0.8 ps, and on route-22 and route-23 it fails one chain path by 0.6 ps, which the routed ECO's extraction reads at +8.6 ps and sign-off's shift mode passes (row shift_hold of signoff/pending).
- The routed ECO repairs functional hold on the router's own extraction alone, with 8 ps in hand. The shift hold ECO judges the shift mode again on the extraction of our shift timing check, but nothing does so for the functional mode: a one-off probe with the functional SDC on that extraction read hold at +2.2 ps at FF on route-24, where the ECO reads at least +8.0 ps and sign-off read +3.7 ps (signoff-15). It passes on all three, with less in hand than the ECO counts on.
- The clock leaf regrouping of the routed ECO hangs its new buffers on the parent nets of the old leaves, and the registers behind them arrive up to 30 ps later (run route-6). The clock-pin slew limit is met (58.3 ps at TT on route-12), but the plan's skew target is missed by more than before, and on route-10 the regrouping itself overloaded a leaf net until the ECO capped the registers a leaf may take. A tree of strong buffers at 90 um steps (run route-14, runs/cts-2.rst) cut the mean insertion delay by 120 ps, but read 111.8 ps of skew once routed, its latest branch running round the keep-out.
