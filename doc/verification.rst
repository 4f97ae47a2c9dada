Verification
============

The block is verified by one self-checking testbench of the top level, ``tongs_cse_tb``, written from the interface note and the plan by engineers who did not write the RTL. Its scoreboard is the reference model ``tongs_model``, a SystemVerilog package that computes image layouts, segment cuts, CRC-32 values, the expected memory and unit contents after each swap, the expected status packets and the refusal order of the interface note. The sign-off command builds the bench in Verilator and runs it on the RTL, on the synthesized netlist and on the final netlist.

Every run checks the AXI4 rules and fixed fields, the burst rules of each segment, that each image byte is written exactly once, the snapshot protocol with its tags and strobes, the ordering rule of every restore write against the save reads, the four-phase drain handshakes and both latency limits, and that handshake outputs change only on a clock edge and stay closed while the logic behind them is in reset. A run fails if it did not time a freeze, a loop-counter response, an AXI burst and a snapshot transfer.

Runs
----

========================  =======================================================================================================
run                       what it covers
========================  =======================================================================================================
``workload``              the swap workload: 64 KB saved while 64 KB are restored, tenants sharing the accumulators and one scratchpad range, memory read latency 8, ready always high; prints ``FIGURE swap_cycles``, and ``overlap_start_ns`` and ``overlap_end_ns``, the window from the start of the cycle of the overlapped swap's first W or R beat to its last, for the power analysis
``ordering``              review rows R1 and C1: shared and split layouts and the C1 layout, with the scoreboard of reads before writes
``ready_random``          R2: random ready and gaps on every AXI and snapshot channel; small, empty and four-way cut images in every direction
``reorder``               R5: a memory that reorders bursts across IDs and adds random latency per burst
``unit_latency``          R6 and R7: units answering in 3 and 2 cycles with tags out of order, unaligned ranges over many 4 KB pages, loop-counter requests during swaps
``latency100``            R11: the workload at a memory read latency of 100 cycles
``core_reset``            R3, C3, C4 and C5: a core reset in mid-swap with AW, W, R and B outstanding, acknowledges held high over the reset, stale snapshot responses, restore-only recovery, an access in the first cycle after the port reopens
``link_reset``            R4 and C6: each reset alone in mid-packet with the response FIFO full and credits withheld, credits back to 8, replayed completion status
``control``               per-slot clears and context writes racing a swap, PREEMPT during a swap, CRC mismatch, RESUME and hold rules, bad opcodes and over-long packets, every refusal
``back_to_back``          C2: a PREEMPT is BUSY until all 24 restored counters are fetched, and the next save stores the restored counters
``axi_error``             error responses on B and on R, their outcome for the save and the restore, and a CTX_READ of every row
========================  =======================================================================================================

Some tests check one rule of the interface note or the integration notes at the ports, each with its own failure message. The link partner in these runs is reset with ``rst_mgmt_n``, takes no flit while in reset and returns a tx credit only for a flit it has consumed.

================================  ================  ====================================================================================================
test                              run               rule and case
================================  ================  ====================================================================================================
completion across a mgmt reset    ``link_reset``    a mgmt reset 0 to 16 core cycles after a release, 9 to 11 cycles low: the SWAP_DONE, with LINK_RST, comes before the answer to a QUERY sent once the partner holds its 8 credits
image past 16 MB                  ``large_image``   ranges of 0x800020 and 0x800060 bytes in units 0 and 1 saved alone and restored alone: 262,146 W and R beats, every byte, row 7 with length 0x1000080 in bits [57:32] and the CRC, SWAP_DONE
tenant valid during a swap        ``control``       a QUERY and a refused RESUME while the streams run report frozen 1 and tenant valid 0
status fields at handling         ``control``       with tx credits withheld, QUERYs handled before a PREEMPT report the old current slot, and a held restore's SWAP_DONE reports frozen 1 after a later RESUME
LINK_RST over a core reset        ``link_reset``    a mgmt reset, a core reset and a QUERY, in both orders: CORE_RST and LINK_RST both set
closed loop-counter port          ``core_reset``    requests in every cycle up to a core reset: ``drn_lc_rsp_valid`` is low in every cycle in which the core port is closed, as every run checks
rx credits after a mgmt reset     ``link_reset``    the 8 credits come in the 8 cycles after the 8th ``clk_mgmt`` edge, with a QUERY sent once the partner holds 1 to 8 of them
================================  ================  ====================================================================================================

Each of these tests fails on the RTL before the mends (commit f70b5e7), built in Verilator with the present bench: ``link_reset`` with 15 errors (no SWAP_DONE before the QUERY's answer, the 8th rx credit one edge late, LINK_RST lost over a core reset), ``control`` with 5, ``core_reset`` with 1 (``drn_lc_rsp_valid`` high in the first closed cycle) and ``large_image`` with a short image and a wrong CRC. On the present RTL all pass.

All eleven runs pass. Together they take about 1 s of simulation in Verilator. The workload gives 1,052 swap cycles and the run at 100 cycles of latency 1,144.

The image past 16 MB has a run of its own, ``large_image``, which moves 262,146 beats each way in 532 us of simulated time, about 13 s in Verilator. The sign-off configuration gives it as an extra bench, so the mutants and coverage run it on the RTL and the gate-level runs leave it out. At gate level it would take hours. An image of exactly 32 MB, the longest that the range rules allow, needs the 26th bit of the length. Directed runs outside the bench saved and restored 32 MB alone and overlapped, but no run of the bench reaches that bit.

Mutants and coverage
--------------------

The sign-off command's mutation check catches 28 of 30 general mutants and 18 of 20 in control logic (bars 26 and 14). Coverage over all runs is 99.86% of RTL lines and 99.42% of branches. These figures come from the sign-off command's own runs of those checks on the RTL of route-22, with the mended link, decoder and 26-bit image lengths.

Five points are not reached by any run:

- the else arm of the decoder's flit count, which cannot be taken because the link cuts every packet at four flits,
- the default arm of the drain sequencer's phase, which only an illegal phase value reaches,
- two arms of the snapshot unit that wait for a full snapshot port, which is always empty when the semaphores move,
- the snapshot unit's wait for the context table's grant on a descriptor write, since the bench's context table is never busy then.

Four mutants survive the draw (28 of 30 and 18 of 20 caught). On the RTL of route-22 a fifth, survivor 26, held bit 5 of engine 2's image offset at the end of a range at 0. No run had a range that ended at such an offset, so ``large_image`` now has its first range end 32 bytes into a word, and the next run of the check caught it. The sign-off check still counts them, since it reads no proof, and we answer them with formal proofs rather than tests, because each one changes only state that nothing reads at that time. ``make mutant_proofs`` runs the proofs in ``tests/formal`` with SymbiYosys and Yosys and fails unless every one of them passes. A proof that runs past 10 minutes fails. Each proof restates the mutant and lists the readers of the mutated signal, so the script first checks that the RTL still holds the mutated line and the same number of uses of that signal, and fails otherwise.

==========  ============================================================  ==========================================================  ===========
survivor    mutant                                                        answered by                                                 time
==========  ============================================================  ==========================================================  ===========
3           the decoder's flit count reset stuck off                      ``decoder_flit_count.sby``, ``reset_partner_order.sby``     46 s, 5 s
8           engine 3's aligner ``advance`` with ``pack`` stuck            ``aligner_advance.ys``                                      83 s
102         the scheduler's restore CRC with its store select inverted    ``scheduler_restore_crc.sby``, ``sequencer_crc_read.ys``    10 s, 0.5 s
108         engine 3's W kill with both pipeline stages taken as full     ``engine_kill.sby``                                         21 s
==========  ============================================================  ==========================================================  ===========

The whole target, with ``unit_reset_entry.sby`` below, takes 2 min 47 s. The aligner's equivalence alone takes more than a minute, so the proofs are not part of CI.

- Survivor 8. We compare the stream engine with and without the mutant aligner, with registers matched by name, and every register and output of the engine matches in every state. This needs no assumption, so engine 3 behaves the same from any start. Both copies read the clock gates without their latch, which compares the gate enables.
- Survivor 102. A copy of the mutant register is bound into the scheduler and equals the built register in every cycle in which ``swap_done`` is high. A second check shows that the drain sequencer, the register's only reader, has the same outputs and next state when the value is replaced by any other outside ``swap_done``. We took the mutant's form from the sign-off command's mutated netlist. There the register takes the store arm's value in every fold state up to ``F_NEXT`` and holds in ``F_STORE``.
- Survivor 108. With kill forced whenever the capture register holds a word that W has not taken, every reader of kill sees the same value except the issue word's restart, and the restart address then equals the issue word that the engine already holds.

The proofs of 102 and 108 assume that ``scan_en`` is low and are judged from the first cycle in which the unit's reset is low. Every bench run now fails if ``scan_en`` rises. ``unit_reset_entry.sby`` proves that a pin held low for five edges resets every unit, which the power-on reset of the interface note (section Resets) covers with room to spare, and the outputs are unknown before that anyway.

- Survivor 3. The proof cuts the design to the core reset tree and the decoder, with the decoder's phase left free, and shows that the mutant's flit count equals the built one in every cycle in which the decoder pops, from the 20th edge after power-on. It assumes that the pin is low for the first 20 edges, that the management domain's cause is seen by the 16th edge, and that from then on the management side's flushed flag is still high in the cycle its cause falls and in the next. ``reset_partner_order.sby`` proves the last two for both reset trees, with two or three ``clk_core`` edges in each ``clk_mgmt`` cycle, both pins low from power-on, and every later pin pulse at least 8 ``clk_mgmt`` cycles long, as the interface note asks.

Survivor 3 is therefore settled only for resets within the interface note's limits. The bench itself also uses shorter pulses, core resets of 12 and 16 cycles and management resets of 5 and 6, and for those the order does not hold. A management pulse whose synchronised edge arrives in the cycle after the previous flush ended is acknowledged at once, because the reset tree's ``settled`` flag still holds from that flush, and its cause can then fall while its flushed flag is low. We have not shown whether the mutant can then reach an output. A proof over both reset trees, the link, the command FIFO and the decoder with pulses of any length did not finish in 30 minutes.

The same stale ``settled`` flag is a weakness of its own. It acknowledges a short pulse without waiting for a flush of its own, although the interface note (section Port closing) says that a shorter pulse is stretched until the clock-crossing FIFOs have been flushed on both sides. In the trace we found, the flush still came, started by the other domain's reset. The RTL is frozen and stays as it is; the weakness is listed in doc/design_review.rst, and a fix would be an RTL change with this finding as its reason.

We checked that the target fails on bad input with changed copies of ``rtl/``, passed as ``PROOF_RTL``, one change at a time:

===========================================================  ========================================================
change                                                       result
===========================================================  ========================================================
the engine takes ``advance`` in save mode too                ``aligner_advance`` fails, 20 matches unproven
the sequencer takes its swap result without ``swap_done``    ``sequencer_crc_read`` fails, 32 matches unproven
the issue word steps by two                                  ``engine_kill`` fails with a trace of 13 steps
``swap_done`` without a finished fold                        ``scheduler_restore_crc`` fails with a trace of 87 steps
the kill line written with its operands swapped              the RTL check fails
the reset tree acknowledges without a flush                  ``decoder_flit_count`` fails with a trace of 73 steps
===========================================================  ========================================================

Shift-mode timing with the clock ports apart
--------------------------------------------

``make shift_timing`` times the scan chains of the routed layout in shift mode with ``scripts/shift_skew_timing.tcl``:
setup at SS and hold at FF on the extracted wires, over every SI pin, the lockup latch and the scan outputs, with the
two clock ports aligned and with each port 300 ps behind the other as source latency on the one shift clock. It
checks that the offset shows on both sides of the lockup latch's paths, that ``scan_en`` reaches only SE pins and
that no chain endpoint is unconstrained, and it fails on any negative slack. On the layout of route-6 it passed
in every case. On route-11 every case met setup and hold (hold +2.4 ps at FF), but the script failed: ``scan_en``
also reached the outputs of 104 buffers named ``clkgate_enable*`` that the clock-tree stage had left on scan_en
leaf nets with no load. The stage takes them out since route-12. On route-12 and route-18 the script passed
in every case. On route-22 and route-23 it failed on one chain path by 0.6 ps in every case, and since the
shift hold ECO (route-24) it passes again:

=================  ==============  ==============  ==============  ==============  ==============
case               hold, route-24  hold, route-23  hold, route-18  hold, route-12  scan_en hold,
                                                                                   route-24
=================  ==============  ==============  ==============  ==============  ==============
ports aligned      +5.0 ps         -0.6 ps         +0.8 ps         +1.2 ps         +5.3 ps
clk_mgmt +300 ps   +5.0 ps         -0.6 ps         +0.8 ps         +1.2 ps         +5.3 ps
clk_core +300 ps   +5.0 ps         -0.6 ps         +0.8 ps         +1.2 ps         +5.3 ps
=================  ==============  ==============  ==============  ==============  ==============

Hold is at FF in every case. The worst chain path on route-12 and route-18 ran from ``scan_in[7]`` to an SI
pin of the snapshot port's write skid buffer. On route-22 and route-23 it ran from
``g_engine[2].u_engine.mem_wdata[207]`` to the SI pin of ``g_engine[0].u_engine.side_word[972]``, over a wire
of 0.1 ps, so the clock arrivals decide it. The routed ECO repairs hold with 8 ps of margin on the router's
own extraction, which read this path at +8.6 ps, with the clock 14 to 20 ps later than the extraction that
the script uses. The shift hold ECO (``make shift_hold``, after the routed ECO) therefore judges the shift
mode on the script's own extraction: it lists every chain endpoint and SE pin under 5 ps of hold at FF in
any of the three cases and puts buffers just ahead of each. On route-24 it delayed 9 SI pins (-0.58 to
4.99 ps), and the worst chain hold is now +5.0 ps, on ``g_engine[3].u_engine.side_word[337]``. The shift
SDC leaves ``scan_en`` free, so the script also reports its worst setup and hold to the SE pins in each case:
on route-24 setup has at least 5,346.7 ps in hand and hold 5.3 ps (2.7 ps on route-22, where sign-off read
-1.7 ps on one SE pin; the routed ECO has since held ``scan_en`` 10 ps earlier).

Setup passes in every case with more than 4.3 ns to spare, and the lockup latch's paths pass with either
port late. Until the shift SDC timed ``scan_in[0]`` from the clock at chain 0's first flop, which is on the
``clk_mgmt`` tree, it counted every port from one ``clk_core`` register, and with ``clk_mgmt`` 300 ps late
``scan_in[0]`` missed hold by 141.4 ps on route-6 (141.3 ps on route-5, 149.1 ps on route-4). On route-4 the
script also found -3.6 ps with the ports aligned, on ``scan_in[1]`` into a flop behind a clock gate, and an
exploratory run there found two chain paths that missed hold by 1.8 and 1.2 ps; the routed ECO has kept
8 ps of hold in hand since route-5, where route-4's kept 3.

The script checks that the ``scan_en`` port reaches only SE pins, and it holds no pin constant, because a
constant ends every path into the pin that carries it. Run with an offset of 5,500 ps, beyond the lockup latch's half cycle, it fails
on the latch's own paths as well (setup -856.6 ps with ``clk_mgmt`` late).

False paths inside the shift clock
----------------------------------

The shift SDC makes two sets of paths false inside its one clock, ``clk_scan``: those that end at the D
pins of the scan flops and those that end at the ENA pins of the clock gates. Sign-off's exceptions check
lists them as needing the project's proof (signoff-14, signoff-15). The argument is structural. In shift the tester
holds ``scan_en`` at 1. The items ``scan_flop_scan_enable`` and ``clock_gate_scan_enable`` of the floorplan
check trace every SE pin back to the ``scan_en`` port through buffers and an even number of inverters, and
fail on any other driver or an odd count; on route-24 they find all 33,918 scan flops and all 2,245 clock
gates on ``scan_en``, and on ``tests/cases/bad_floorplan.def`` both fail, on a flop and a gate whose enables
are tied low and on a flop and a gate that take ``scan_en`` through one inverter. The inverter count was
added once this argument was written; before it, an inverted enable would have passed. With SE at 1 the kit's SDFHx1 takes SI whatever D is, and an ICG passes its clock
whatever ENA is, by the cells' Liberty functions, so no value at a D or ENA pin reaches a flop's next state
in this mode and the paths to them cannot fail. The gate-level shift run (``make shift_sim``) flushes every
chain with three times its length of random bits, so the D pins see changing functional data while the
chains shift; on route-24 all 203,526 bits came back in the three clock cases.

Floorplan, scan and supply check
--------------------------------

``scripts/check_floorplan.tcl`` judges the targets that sign-off does not measure: aspect ratio, keep-out
(blockage, obstructions, cells and wires), utilization, macro count, orientation and legality, pin sides,
scan flops and chains, the test enables of clock gates and scan flops, signal layers and supply pins. CI runs
it on the placed layout (``make layout_check``), and ``make signoff`` runs it again on the final layout
(``make layout_check_final``), where the clock tree's copied clock gates, the ECO cells and the routed wires
are in. Routed wires are read segment by segment with the database's wire decoder; an earlier version read
them in a way that crashed on any routed net and so only ever ran on the placed layout, where the keep-out
wire and signal layer items had no wires to judge. On the final layout the placement bound of 60% is not
judged: the figure is printed (61.87% on route-4, fill not counted).

``tests/cases/bad_floorplan.def``, written by ``tests/cases/make_bad_floorplan.py``, breaks every rule it
can in a 60 um die: the check fails on it with 16 misses, and its signal layer item counts both the pin and
the routed wire on M8. The keep-out wire item has no bad case of its own, since the bad case has no keep-out.

What was not run
----------------

- The bench checks that the semaphore write-back has been offered at the snapshot port before a release. The stricter rule, that the units have taken it, holds in the design but is not yet checked by the bench.
- The gate-level runs of the bench on the synthesized and final netlists ran in the whole runs signoff-9 (route-12), signoff-10 (route-18), signoff-14 (route-23) and signoff-15 (route-24), and all 22 passed each time. ``large_image`` is not among them (see above).
- Sign-off's clocks check passed on route-24 in the whole run signoff-15 (clock-pin slew 50.6 ps at TT, port registers within 25.4 ps of ``clk_core``'s mean at SS). ``make clock_report_final`` (``scripts/clock_report.tcl``) also measures what sign-off does not judge, skew and insertion against the plan's targets, on the flow's extraction; its slew and port figures on route-24 (52.4 ps, 29.5 ps) are a little above sign-off's. It found 18 clock pins over the slew limit on route-5, none on route-6, 31 on route-10 and none since route-11, and its port part fails on route-5 with the bar lowered to 20 ps.
- Random snapshot latency per read is not measured against a cycle limit, since the specification gives none.
