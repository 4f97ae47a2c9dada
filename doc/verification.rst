Verification
============

The block is verified by one self-checking testbench of the top level, ``tongs_cse_tb``, written from the interface note and the plan by engineers who did not write the RTL. Its scoreboard is the reference model ``tongs_model``, a SystemVerilog package that computes image layouts, segment cuts, CRC-32 values, the expected memory and unit contents after each swap, the expected status packets and the refusal order of the interface note. The sign-off command builds the bench in Verilator and runs it on the RTL, on the synthesized netlist and on the final netlist.

Every run checks the AXI4 rules and fixed fields, the burst rules of each segment, that each image byte is written exactly once, the snapshot protocol with its tags and strobes, the ordering rule of every restore write against the save reads, the four-phase drain handshakes and both latency limits, and that handshake outputs change only on a clock edge and stay closed while the logic behind them is in reset. A run fails if it did not time a freeze, a loop-counter response, an AXI burst and a snapshot transfer.

Runs
----

========================  =======================================================================================================
run                       what it covers
========================  =======================================================================================================
``workload``              the swap workload: 64 KB saved while 64 KB are restored, tenants sharing the accumulators and one scratchpad range, memory read latency 8, ready always high; prints ``FIGURE swap_cycles``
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

All eleven runs pass. Together they take about 1.2 s of simulation in Verilator. The workload gives 1,052 swap cycles and the run at 100 cycles of latency 1,144.

Mutants and coverage
--------------------

The sign-off command's mutation check catches 28 of 30 general mutants and 18 of 20 in control logic (bars 26 and 14). Coverage over all runs is 99.86% of RTL lines and 99.27% of branches. These figures come from the sign-off command's own run (lock, design, bench, mutants and coverage) on the RTL with the four copies of the aligner's half select, which is the RTL of the layouts from route-4 on.

Five points are not reached by any run:

- the else arm of the decoder's flit count, which cannot be taken because the link cuts every packet at four flits,
- the default arm of the drain sequencer's phase, which only an illegal phase value reaches,
- two arms of the snapshot unit that wait for a full snapshot port, which is always empty when the semaphores move,
- the snapshot unit's wait for the context table's grant on a descriptor write, since the bench's context table is never busy then.

Four mutants survive, and we believe none of them can change an output.

- The decoder's flit count reset stuck off. The decoder cannot pop while in reset, and its reset lasts until the FIFO flush has cleared the count.
- Engine 3's aligner ``advance`` with ``pack`` stuck. ``advance`` is used only while restoring, when ``pack`` is already 0.
- The scheduler's restore CRC register taking intermediate fold values. It holds the final value by the time the completion reads it.
- Engine 3's W kill with both pipeline stages taken as full. With both stages empty the restart address is the one the engine already holds.

Shift-mode timing with the clock ports apart
--------------------------------------------

``make shift_timing`` times the scan chains of the routed layout in shift mode with ``scripts/shift_skew_timing.tcl``:
setup at SS and hold at FF on the extracted wires, over every SI pin, the lockup latch and the scan outputs, with the
two clock ports aligned and with each port 300 ps behind the other as source latency on the one shift clock. It
checks that the offset shows on both sides of the lockup latch's paths, that ``scan_en`` reaches only SE pins and
that no chain endpoint is unconstrained, and it fails on any negative slack. On the layout of route-6 it passed
in every case. On route-11 every case met setup and hold (hold +2.4 ps at FF), but the script failed: ``scan_en``
also reached the outputs of 104 buffers named ``clkgate_enable*`` that the clock-tree stage had left on scan_en
leaf nets with no load. The stage takes them out since route-12, and on route-12 the script passes in every case:

=================  ==============  ==============  ======================================================================
case               hold at FF      hold, route-6   worst path on route-12
=================  ==============  ==============  ======================================================================
ports aligned      +1.2 ps         +2.3 ps         ``scan_in[7]`` to an SI pin of the snapshot port's write skid buffer
clk_mgmt +300 ps   +1.2 ps         +2.3 ps         the same path
clk_core +300 ps   +1.2 ps         +2.3 ps         the same path
=================  ==============  ==============  ======================================================================

Setup passes in every case with more than 4.3 ns to spare, and the lockup latch's paths pass with either
port late. Until the shift SDC timed ``scan_in[0]`` from the clock at chain 0's first flop, which is on the
``clk_mgmt`` tree, it counted every port from one ``clk_core`` register, and with ``clk_mgmt`` 300 ps late
``scan_in[0]`` missed hold by 141.4 ps on route-6 (141.3 ps on route-5, 149.1 ps on route-4). On route-4 the
script also found -3.6 ps with the ports aligned, on ``scan_in[1]`` into a flop behind a clock gate, and an
exploratory run there found two chain paths that missed hold by 1.8 and 1.2 ps; the routed ECO has kept
8 ps of hold in hand since route-5, where route-4's kept 3.

The script holds SE at 1 on the scan flops rather than on the ``scan_en`` port, after checking that the port
reaches only SE pins: with the port held, OpenSTA drops the clock gates' rising-edge arc and leaves 32,067
registers without a clock. Run with an offset of 5,500 ps, beyond the lockup latch's half cycle, it fails
on the latch's own paths as well (setup -856.6 ps with ``clk_mgmt`` late).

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
- The gate-level runs of the bench on the synthesized and final netlists ran in the partial sign-off run signoff-8 and again in the stopped whole run signoff-9, on the netlists of route-12, and all 22 passed both times.
- Sign-off's clocks check has no result on any routed layout, because it reads the constraint audit, which does not end within a session (the whole run signoff-9 was stopped in the shift mode's audit). ``make clock_report_final`` (``scripts/clock_report.tcl``) stands in: it holds clock-pin slew at TT to 60 ps and the registers on port paths to 5% of the period or 30 ps from their clock's mean arrival at SS, TT and FF, as sign-off does, on the flow's extraction rather than sign-off's. It found 18 clock pins over the slew limit on route-5, none on route-6, 31 on route-10 and none on route-11 or route-12, and its port part fails on route-5 with the bar lowered to 20 ps. Whether sign-off would read the same figures is not known.
- Random snapshot latency per read is not measured against a cycle limit, since the specification gives none.
