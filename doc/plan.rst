Tongs-CSE specification and plan
================================

Tongs-CSE is the preemption and context-switch engine of one compute cluster of a multi-tenant inference accelerator. On a preempt command it drains the cluster to an instruction boundary, freezes and snapshots the loop counters and semaphores, saves the outgoing tenant's accumulators and live scratchpad ranges to memory through an AXI4 manager, and restores the incoming tenant from its image. We build it as one flat block, ``tongs_cse``, in ASAP7 at 1.0 GHz, with four stream engines, 12 SRAM macros. The specification estimated about 50,000 cells, and the first synthesis gave about 109,000 (section Figures).

The ports, packet formats, table layouts and every rule seen at the ports are specified in the interface note (doc/interface.rst). This plan gives the structure, the throughput and latency derivations, the clocks and resets, the timing and power plans and the floorplan.

We keep the block flat. A whole sign-off run of about 110,000 cells still fits the machine, and one level avoids sharing the IR-drop limit and the port budgets between levels. The four engines are identical, so a hardened engine stays possible if run time grows, but it is not planned.

Units
-----

=====================  =====  ==========================================================================
unit (module)          clock  contents
=====================  =====  ==========================================================================
``mgmt_link``          mgmt   link receiver and transmitter, credit counters, packet framing, drop logic
``cdc_fifo`` (2)       both   command FIFO and response FIFO, 8 x 64 bits plus last, Gray pointers
``cfg_decoder``        core   packet decode, command dispatch, status packets, held completion status
``drain_sequencer``    core   issue stop, ordered drain handshakes, freeze, release, counter fetch flags
``snapshot_unit``      core   768 snapshot flops, loop-state write, semaphore save and write-back, loop-counter port
``context_table``      core   two 256x128 macros, 32 slot valid bits, access arbitration
``sem_shadow``         core   two 256x32 macros
``stream_scheduler``   core   segment cuts, engine assignment, ordering rule, CRC fold
``stream_engine`` (4)  core   address generator, ``byte_aligner``, ``crc32_unit``, staging buffer control, two 64x256 macros
``axi_manager``        core   AW, W, B, AR and R channels, burst arbitration, R routing FIFO
``snapshot_port``      core   snapshot read and write arbitration between the engines and the snapshot unit
=====================  =====  ==========================================================================

Wrappers hide every technology cell: ``stage_ram``, ``ctx_ram`` and ``sem_ram`` for the macros, ``clock_gate`` for the clock gates (latch and AND, with ``scan_en`` as test enable), ``sync_cell`` for two-flop synchronizers and ``reset_sync`` for the three-flop reset synchronizers. Every register group of 32 or more flops with a load enable has a ``clock_gate``.

The engine count is the parameter ``NUM_ENGINES``, fixed at 4. Three engines move at most 96 bytes a cycle against the 128 an overlapped swap needs. A fifth adds two macros and logic that the 64-byte ports cannot use.

Data path and throughput
------------------------

Every byte crosses two ports. A save reads the snapshot read port (north) and writes AXI W (south). A restore reads AXI R and writes the snapshot write port. Each port carries 64 bytes a cycle, so two engines save and two restore at full rate, each at 32 bytes a cycle. At 1.0 GHz, 64 bytes a cycle matches one HBM3E channel.

- The two 64x256 macros of an engine are the low and high 32-byte lanes of one staging buffer of 64 words of 64 bytes (4 KB). Both are single-port, so the AXI side and the aligner side take the buffer on alternate turns. The AXI side has priority, and the aligner side holds two 64-byte words so that it loses no cycle. At full rate each macro is busy every cycle, so a lost cycle is 32 lost bytes.
- The aligner and the CRC sit on the snapshot side of the buffer at 32 bytes a cycle. They see image order both for a save and for a restore, so one CRC position serves both.
- The AXI side moves raw 64-byte words at the burst rate. Save engines alternate bursts on W, and restore engines alternate bursts on AR, so R returns in alternating runs of 4 beats whatever the memory does across IDs.
- The scheduler cuts the save and restore images at the same 4 KB multiples of the image offset, so save engine k and restore engine 2+k walk the same part of the address order. The ordering rule of the interface note (section Snapshot use) then holds a restore write only where a save has still to read, and in the workload the restore already trails the save by the memory latency.

Swap cycles
~~~~~~~~~~~

The testbench prints ``FIGURE swap_cycles N``. N is the cycle of the last counted transfer less that of the first. The first is the swap's first stream snapshot read request or AR, and the last is its last B response or last stream snapshot write, whichever is later. The semaphore read before the streams and the semaphore write-back after them are not counted. The workload saves a 64 KB image while it restores another 64 KB image. Its memory returns the first R beat of a burst 8 cycles after the AR, or once the burst before it has been returned, and each B response a random 2 to 4 cycles after the last W beat of its burst. The snapshot units answer a read 2 cycles after the request when the block is ready for it, and the memory and the units keep every ready high. The save path and the restore path run side by side.

========================================================  ==========  =============
term                                                      save path   restore path
========================================================  ==========  =============
first snapshot read to the first W beat                   12
first AR to the first R beat (8 cycles memory latency)                10
data, 1,024 beats of 64 bytes at one beat a cycle         1,024       1,024
last W beat to its B response                             4
last R burst drained at 32 bytes a cycle to the port                  8
total                                                     1,040       1,042
========================================================  ==========  =============

The later path and a few cycles lost where the W and R alternation starts give about 1,050 cycles, against the specification's limit of 1,100. These are estimates. The figure from the workload run is to be fixed from the first simulation of the RTL (section Figures).

After the last stream transfer the scheduler folds the segment CRCs, one length bit a cycle for each segment, and the snapshot unit writes the semaphores back. With two restore segments this adds about 50 cycles before the status, outside the figure.

Layouts whose restore segment starts at words that a save engine has still to read hold that restore engine until the save passes them. At worst this approaches a save followed by a restore, about 2,070 cycles, so the figure holds for the workload and not for every layout.

Memory latency
~~~~~~~~~~~~~~

A restore engine issues an AR only with room for the whole burst, so while its aligner works on one 256-byte burst it can have 15 more in flight, 3,840 bytes. Both restore engines together keep R full at 64 bytes a cycle when each has 32 bytes for every cycle of the round trip in flight. The round trip is the memory read latency plus about 10 cycles in the block (AR register, R register and skid buffer, routing FIFO, buffer write and turn). 3,840 / 32 = 120 cycles of round trip, so the rate holds up to a memory read latency of about 110 cycles. Beyond it R runs with gaps. The swap figure assumes the testbench's 8 cycles, and a run at 100 cycles shows that only the start moves.

Memories
--------

==================================  ===============  ===============  ===================================================
instances                           macro            size (um)        use
==================================  ===============  ===============  ===================================================
``u_engine[e].u_stage_lo/hi`` (8)   fakeram7_64x256  33.25 x 46.80    staging buffer, low and high 32-byte lane
``u_ctx.u_ram0/1`` (2)              fakeram_256x128  16.72 x 84.00    context table, even and odd rows
``u_sem.u_ram0/1`` (2)              fakeram7_256x32  8.36 x 42.00     semaphore shadow, even and odd words
==================================  ===============  ===============  ===================================================

The 12 macros cover 15,960 um2. Their pins and power pins are on M4, and they block M1 to M4. Macro inputs come from flops, and macro outputs are registered before other logic with at most one select level. The kit ships no behavioural model for fakeram7_64x256, so the project writes one for each macro, which drives X on ``rd_out`` in a cycle that follows one without ``ce_in``. The timing views are typical only, so every figure that rests on them is an estimate and the macros carry a 10% derate.

Clocks, resets and modes
------------------------

=============  ===========================  ======  ========================  =====
clock          port                         period  uncertainty setup / hold  mode
=============  ===========================  ======  ========================  =====
``clk_core``   ``clk_core``                 1.0 ns  30 / 8 ps                 func
``clk_mgmt``   ``clk_mgmt``                 2.5 ns  75 / 8 ps                 func
``clk_scan``   ``clk_core``, ``clk_mgmt``   10 ns   75 / 8 ps                 shift
=============  ===========================  ======  ========================  =====

- ``clk_core`` and ``clk_mgmt`` are asynchronous. Every crossing goes through a ``sync_cell`` or a ``cdc_fifo``, constrained by ``set_max_delay -ignore_clock_latency`` of 1.0 ns and ``set_false_path -hold``.
- The crossings are the Gray pointers of the two FIFOs, the copy of each reset in the other domain and the link's Gray count of returned tx credits, which confirms a completion status.
- In shift mode the tester drives both clock ports with the one 100 MHz shift clock, defined once as ``clk_scan`` on both. Both resets are inactive by case analysis. ``scan_en`` is 1 through the shift but has no case analysis, so that its tree to every SE pin is timed, within the 10 ns cycle less the 3.0 ns taken outside the block and 75 ps of uncertainty. Full scan runs in 16 balanced chains. A chain crosses between the two domains at most once, through a lockup latch (DLLx1), because the chip does not balance the two clock ports against each other.
- Every flop is synchronous, the reset synchronizers included, so every flop can be a scan flop.

Each domain's reset is synchronized in assertion and release by ``reset_sync`` and then carried by a pipelined tree of one or two register stages per unit. A reset is therefore a timed synchronous path at 1.0 GHz, and no asynchronous assertion reaches a live neighbour or the data input of a tree register. The port-open flops close each port one cycle before the logic behind it enters reset, which replaces gating the handshake outputs with the asynchronous reset. The resulting edge counts, the minimum assertion time and what each reset alone does are given in the interface note (section Resets). Each domain's reset is also synchronized into the other domain, following the reset-domain-crossing guidance of "Addressing the Challenges of Reset Verification in SoC Designs" (section II.B.iii), so a reset of one domain alone corrupts nothing in the other.

A short four-state simulation checks that no control output is unknown after reset, the X-propagation check that section III.B of the same paper recommends.

Timing plan
-----------

Setup is met at SS (0.63 V, 100 C) and hold at FF, each with 5% OCV derates and extracted parasitics, in each mode. Scan flops, clock gates, uncertainty and derates are in from the first placement.

Clock tree
~~~~~~~~~~

- Insertion delay at most 350 ps and skew at most 30 ps between registers, both at SS. The project's own scripts measure both.
- The macro clock pins sit on the register tree slightly ahead of the flops that drive them, which covers the macros' 50 ps of input hold without thousands of hold buffers.
- No net of the tree runs more than 60 um between two of its cells. Unbuffered, the root net of ``clk_core`` ran 563 um once routed and put 225 ps between two of its loads at FF (run route-4).
- Hold is repaired on the placement estimate after the tree and on the extracted layout by the ECO stage, never on global routes, where the tree's nets read far slower than they route.
- The routed ECO keeps 8 ps of hold in hand on the router's own extraction. The shift mode is then judged again on the extraction of the project's shift timing check, and every chain endpoint or SE pin under 5 ps of hold at FF, in any of its three clock cases, gets buffers just ahead of it (the shift hold ECO, run route-24). A chain path with a 0.1 ps wire read 9 ps apart on the two extractions (route-23).
- The tree builder copies clock gates down to their register groups and hangs each copy's test enable on the original
  gate's ``scan_en`` leaf. After the tree, each net that carries SE pins keeps at most 16 of them within 25 um of its
  driver, and the other SE pins go under new leaf buffers grouped by place. A buffer of the tree builder's on such
  a net that loses every SE pin it fed is taken out, with any buffer above it left without a load (104 from
  route-12 on; route-11 kept them, and the shift timing failed on them). The routed ECO releases ``scan_en`` from
  the functional case analysis, which otherwise hides these nets from the repairs (19 SE pins over the 320 ps slew
  limit in run signoff-2), and bounds its paths as the shift mode times them, with the ``clk_mgmt`` SE pins held
  against that clock 300 ps late.
- A leaf net may reach registers far from its buffer, since the tree builder clusters them with its M5 wire estimate.
  Routed on the lower metals, three such nets put 89 ps of slew on clock pins at TT, against sign-off's 60 ps (run
  signoff-4). On each leaf net whose slew at SS passes 70 ps, the routed ECO moves every register more than 20 um
  from the buffer to a nearer leaf net of the same gate, or under a new buffer beside it (run route-6). A leaf net
  takes moved registers only while it has fewer than 12 pins, and one over the slew with no register that far, or
  more than 12 within reach, hands the farther half of those to a new buffer (run route-11).
- The routed ECO keeps 8 ps of hold and 5 ps of setup in hand, since sign-off's extraction read hold 6 ps lower
  than the flow's on run signoff-2.

Port budgets
~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the port registers, so the insertion delay cancels except for its 5% derate, at most 17.5 ps at the insertion limit. The internal budget is what remains of the period after the external delay, the setup uncertainty and that derate. For an input it covers the wire from the pin and the setup of the capture flop, and for an output the clock-to-output of the launch flop and the wire to the pin.

========================  =====  ======  ==============  ===========  =======  ===============
interface                 edge   period  external delay  uncertainty  derate   internal budget
========================  =====  ======  ==============  ===========  =======  ===============
AXI4 (``axi_``)           south  1.0 ns  500 ps          30 ps        17.5 ps  452 ps
snapshot (``snp_``)       north  1.0 ns  400 ps          30 ps        17.5 ps  552 ps
drain (``drn_``)          west   1.0 ns  450 ps          30 ps        17.5 ps  502 ps
management (``mgmt_``)    east   2.5 ns  1.0 ns          75 ps        17.5 ps  1,407 ps
scan in func (``scan_``)  east   1.0 ns  500 ps          30 ps        17.5 ps  452 ps
every port in shift       all    10 ns   3.0 ns          75 ps        17.5 ps  6,907 ps
========================  =====  ======  ==============  ===========  =======  ===============

Inputs are driven by BUFx4_ASAP7_75t_L and the clocks by BUFx8_ASAP7_75t_L. Each output drives 10 fF. Each valid/ready port has a two-entry skid buffer. Its raw ready input drives only the load enable of the port's own output stage, inside the input budget, and is captured in a flop for every other use.

Freeze latency
~~~~~~~~~~~~~~

The freeze must be at the port within 4 cycles of the last drain acknowledge (the specification's limit). The design takes 2.

=======  ===============================================================================
cycle    event
=======  ===============================================================================
0        ``drn_dma_st_ack`` high at the port
edge 1   acknowledge captured in its input flop
1        the sequencer, waiting on the DMA store drain with ``drn_dma_st_req`` high, decodes the acknowledge
edge 2   ``drn_freeze`` output flop and the freeze pulse flop beside it set
2        ``drn_freeze`` high at the port, the freeze pulse at the enables of the 24 snapshot clock gates in the west strip
edge 3   the 768 snapshot flops capture ``drn_lc_mtx``, ``drn_lc_vec`` and ``drn_lc_dma``, freeze pulse cleared
=======  ===============================================================================

Only the freeze pulse fans out, to 24 gate enables rather than 768 flops, and it has cycle 2 to reach them.

Loop-counter latency
~~~~~~~~~~~~~~~~~~~~

A restored counter must be at the port within 5 cycles of its request (the specification's limit). The design takes 4. Counter i of unit u lies in row 2u + i/4, which is at address slot * 8 + u in both context macros, so both are read at once and index bit 2 picks the macro.

=======  ===============================================================================
cycle    event
=======  ===============================================================================
0        request at the port
edge 1   request captured in its input flops
1        priority select (the loop-counter port always wins), address {current slot, u}
edge 2   macro input flops of both context macros loaded
2        macro inputs stable
edge 3   macros sample and read
3        read data out after about 240 ps with derate, one 8-to-1 select by the index (unit 3 forced to 0)
edge 4   response output flops loaded
4        response at the port
=======  ===============================================================================

The context macros sit in the west strip beside the loop-counter pins, so the select and the wire to the output flops fit in cycle 3.

Paths that need care
~~~~~~~~~~~~~~~~~~~~

- SRAM read to register, about 240 ps with derate.
- The 256-bit CRC step, about 8 XOR levels, split over two stages if needed.
- The 32-byte aligner.
- The AXI R broadcast and the W select across the block, with a register at the port and one at each engine.
- The freeze fanout and the context-table read above.
- The CRC fold multiply.

SLVT is limited to 32% of the cells, so synthesis maps to LVT first and uses SLVT only where slack needs it.

Power grid
----------

- M1 and M2 rails run on every row. Vertical M5 straps join them and carry current down from a mesh of M8 (horizontal) and M9 (vertical) straps that covers the whole core. M5 straps also land on the macros' M4 power pins. M7 has only the via landings the stacks need, and M6 has those and no straps.
- M8 and M9 straps are 1.5 um wide, with 1.0 um between VDD and VSS and a pair every 5 um. Each 20 um bump pad then holds four straps of each net, 0.5 um in from its edges, and every bump is fed at four points. M8 and M9 carry no signals, so the mesh takes no routing tracks.
- M5 straps are 0.12 um wide, a VDD/VSS pair every 5.4 um. The semaphore SRAMs are 8.4 um wide and draw about 8 mA each, so their columns get a pair between every two.
- M8 comes down to the M5 straps through stacks of three cut rows, whose pads on M6 and M7 are 214 nm tall. Each pad closes about six M6 tracks where it stands, so M8 comes down on every other strap of each net only, and a band of M6 closes every 5 um rather than every 2.5 um. That keeps the M5 span between stacks at 10 um. Within 10 um of the south and north core edges, whose rows are fed from one side, and over the semaphore SRAMs, every M8 strap comes down (run route-10).
- M8 stops at the keep-out, which is blocked on M1 to M8, and M9 crosses it. The site at the keep-out's centre has no bump, and the mesh carries the neighbouring bumps' current round it, so the straps need no extra density there.
- M5 pairs keep at least 2.2 um from the pin edges of the eight stage macros, where the wires from the 512 data pins turn up through M5. The straps that would stand closer move to the nearer side of that band. A pair 1.8 um inside engine 2's pin edge had left all the router's last violations (run route-4).
- M8 drops to M5 at crossing stacks rather than to M6, because M6 and M8 both run east-west and joining them laid via rows that closed M7 across the die (run route-1).
- Until route-6, M8 and M9 ran only under the bump rows and columns (four 1.6 um straps within each pad), M5 had a 10.8 um pitch, halved within 36 um of the keep-out, and M6 had 0.288 um straps at 10.8 um. Current then crossed up to 20 um of 0.12 um M5 between M8 rows, and the strips north and south of the outer bump rows, about 30 um deep, had no M8 or M9 at all. The drop was 26.8% on VDD (run signoff-5). Stacks on every crossing met the IR limit in trials, but with seven cut rows they closed more than a quarter of the M6 tracks and the routed setup slack fell to -510 ps (run route-7), and with three rows the global route still read -445 ps (run route-9).

IR drop
~~~~~~~

The specification allows a static drop of 3% of each rail at 1.25 times the power of the swap workload. Static drop is linear in current, so at the workload's own power, which sign-off measures, the limit is 3% / 1.25 = 2.4%, or 16.8 mV at 0.7 V. Each SRAM is taken at 3 mW on top of its Liberty power. The block is flat, so the whole limit is its own, from its bumps to its cells.

===================  ==========
part of the grid     share
===================  ==========
M8 and M9            8.0 mV
M5 to M7             5.0 mV
M1 and M2 rails      3.8 mV
total                16.8 mV
===================  ==========

Sign-off measures the whole drop, not its parts: 11.6 mV on VDD and 9.9 mV on VSS on the mesh of route-10
(run signoff-6). Trial solves of the route-6 grid, with one group of layers at a time set near zero
resistance, showed where that grid lost most (runs/route-7.rst); the split of the mesh's drop among the
parts above was not measured.

Floorplan
---------

Outline
~~~~~~~

The outline is a 1.5:1 rectangle with its long edges north and south. Utilization is the area of standard cells, taps and macros over the core less the keep-out, and must be 54%. The core fills the die, so one rectangle serves for outline, core and utilization. From the synthesized area we compute

- core area = (cell area + tap area + macro area) / 0.54 + keep-out area,
- height = sqrt(core area / 1.5), width = 1.5 x height,

and round the height up to a whole number of 0.27 um rows and the width up to a whole number of 0.054 um sites.

With the planning figures, about 18,000 flops and 10,000 um2 of cells, 15,960 um2 of macros and the 576 um2 keep-out, the core is about 48,650 um2, or 270 x 180 um. The outline is computed again from the first synthesis and fixed at the RTL freeze.

Placement
~~~~~~~~~

- The engines are north-south slices, because their data runs from the snapshot port (north) through the buffer to AXI (south). Each slice stacks its two macros, 33.25 x 93.6 um.
- Neighbouring slices are mirrored (MY and R0), so the macros' M4 pins of engines 0 and 1, and of engines 2 and 3, face a shared logic channel of about 22 um. Macros turn only by R0, MY, MX and R180.
- Aligners, CRCs and snapshot-side control lie in the north band, the AXI side and ``axi_manager`` in the south band, buffer control in the channels.
- The west strip holds the sequencer, the snapshot flops beside the loop-counter pins, the two context macros stacked and the two semaphore macros. The link, the FIFOs and the decoder lie at the east edge.
- Across the width this is about 40 um of west strip, 133 um of macros, 62 um of channels, a few um between engines 1 and 2 and about 30 um at the east edge. Across the height the 93.6 um slices leave about 43 um each for the north and south bands.
- As built on the frozen outline, each stage macro brings its 512 data pins out on every M4 track of its pin edge, so the engine channels take the width that the east strip and the semaphore channel do not need: about 45 um between engines 0 and 1 and 70 um between engines 2 and 3, with the keep-out at 56% across the latter. Stacked macros are two rows apart, so that the wires to the lower macro's top pins can leave (runs route-1 and route-2).

Pins
~~~~

Pins on the north and south edges use M5 and M7, those on the west and east edges M4 and M6.

=====  =====================================  ======  ====================
edge   interface                              pins    edge length per pin
=====  =====================================  ======  ====================
south  AXI4                                   1,240   about 0.22 um
north  snapshot                               1,140   about 0.24 um
west   drain, loop counters, core clock       820     about 0.22 um
east   management link, scan, mgmt clock      169     about 1.07 um
=====  =====================================  ======  ====================

Keep-out
~~~~~~~~

The keep-out for the cluster's thermal sensor and droop detector is 24 x 24 um. It lies northeast of the centre, in the channel between engines 2 and 3, which is widened to about 40 um for it. That is where the swap workload puts the aligners and CRC trees and hence the hot spot, and the workload's power map must confirm it. The keep-out has a placement blockage and routing blockages on M1 to M8. Its centre on the frozen outline is given in section RTL freeze.

Bumps
~~~~~

The package's bumps lie on a 45 um grid, VDD and VSS alternating in a checkerboard. The grid's origin puts one site at the keep-out's centre, and that site has no bump. Each bump is a 20 um pad, and the IR analysis feeds it at every point where its M9 straps cross the pad, 52 points on VDD and 56 on VSS over the frozen outline. ``scripts/bump_sources.tcl`` writes them from the grid into the sign-off configuration.

Figures
-------

The planning values above are replaced by these measured figures. Each names the run that gave it, and the runs are recorded in ``runs/``.

==============================================  =====================  ===================================================
figure                                          section                value (run)
==============================================  =====================  ===================================================
cells and cell area                             Floorplan              109,063 cells, 18,368 um2 (synth-1); 107,930 cells after the fixes of place-1
flops                                           Floorplan              33,773 (synth-1); 33,230 (place-1)
outline (width x height)                        Floorplan              die 326.43 x 217.62 um, core less keep-out 68,130 um2 (place-1)
utilization                                     Floorplan              54.30% at the scan stage, 56.06% placed (place-1)
SLVT share                                      Timing plan            7.5% of cells (synth-1)
WNS and TNS at SS, ideal clocks                 Timing plan            +17.4 ps and 0 on clk_core, +122.5 ps on clk_mgmt (place-1)
hold at FF, insertion delay and skew at SS      Timing plan            hold +3.7 ps (signoff-15); clk_core 349 to 419 ps and 69.9 ps (route-24)
clock-pin slew at TT, port registers at SS      Clock tree             52.4 ps; within 29.5 ps of the mean (route-24)
workload power and IR drop                      IR drop                168 mW over the overlapped swap; drop 2.14% VDD, 1.99% VSS, against 2.4% (signoff-15)
swap_cycles in the workload                     Swap cycles            1,052 (bench run workload)
swap_cycles at 100 cycles of read latency       Memory latency         1,144 (bench run latency100)
freeze and loop-counter latency                 Timing plan            2 and 4 cycles, held by bench assertions at 4 and 5
==============================================  =====================  ===================================================

The first synthesis gave twice the planned cell count. The stream engines hold about 5,500 flop bits each, in the image queue between aligner and staging buffer, the snapshot-side words and the port registers that the swap rate needs, and the scheduler holds both range lists in flops. We kept four engines (R10) and corrected the outline instead.

RTL freeze
----------

We declared the RTL freeze on the RTL of the commit that keeps ``axi_wlast`` and ``mgmt_tx_last`` known after reset, once every bench run passed, the mutation and coverage bars were met and the four-state reset check passed. Its synthesis gives 109,816 cells with 33,782 flops and 20,889 um2 of cells counted at their scan twins. The outline that 54% utilization gives is fixed from it:

==============================  ===================================================
die                             327.672 x 218.430 um (71,573 um2)
core                            323.352 x 214.110 um, 68,657 um2 less the keep-out
keep-out centre                 (251.478, 131.220) um from the die origin
==============================  ===================================================

The outline joins the sign-off configuration as a goal on ``die_area_um2``. After the freeze a change to the RTL needs a reason from a report, a review or a failing test, and keeps the outline.

Two changes have been made since. The first came from the routed layouts route-2 and route-3 missed setup on paths from the register that selects the half of a response word for the aligner, which drove all 256 select inputs of the aligner's source multiplexer. The engine now keeps four copies of it, one for each 64-bit slice of that multiplexer. No routed database had passed sign-off, so the change was resynthesized and laid out again on the frozen outline, not patched into a database. Synthesis then gives 109,236 cells with 33,794 flops, and every bench run, the mutation bars and the coverage bars still pass with the same figures.

The second mends faults that tests at the ports found against the interface note. A completion status is now
confirmed by the tx credit of its last flit, which the link counts in Gray code for the core domain, and no other
status leaves until that credit is back. Each status keeps the current slot, frozen and tenant valid of the moment
its command is handled, and a completion those of the end of its swap. Tenant valid is cleared when a PREEMPT is
accepted, a core reset no longer clears a pending LINK_RST, the loop-counter response is gated by the port-open flop
itself, and the link no longer counts a received flit twice when it grants rx credits. Image lengths, offsets and
cuts are 26 bits, so that an image of up to 32 MB moves whole, and row 7 holds the length in bits [57:32]. The
change was again resynthesized and laid out on the frozen outline. Synthesis gives 109,545 cells with 33,918 flops.
