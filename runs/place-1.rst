place-1: first placement of the full netlist
============================================

The first run of the floorplan, power grid, scan and placement stages on the synthesized netlist rather than the
stub, judged at global route with the functional constraints at SS (5% derates, uncertainty, scan flops and clock
gates in, ideal clocks). The RTL changed while we worked, so the early attempts ran on netlists of 109,075
to 109,713 cells and the final one on 107,930 cells with 33,230 registers. make redid synthesis each time from
the unchanged script, because its inputs' content had changed.

Before the stages could run on this netlist we made three repairs to the flow:

- The floorplan found the engine macros by ``u_engine[N]``, while the top names them ``g_engine[N].u_engine``.
  They are now found by master and by one pattern that matches both, which the floorplan check shares.
- Synthesis ties the test enable of the 909 clock gates that it infers low, so shift would stop at every register
  behind them. The scan stage moves every clock gate's test enable to ``scan_en`` before the enable tree is
  built, and the floorplan check now fails a gate whose test enable does not come from ``scan_en``.
- The layout stages are rebuilt when the content of their inputs changes, as synthesis is, and not by file date.

Cause and fix
-------------

The first full placement ended at -160.5 ps with 36.4 ns of negative slack. Two things held it there. The
``scan_en`` tree had its nets marked dont_touch, so the buffers that placement had pulled apart could not be
sized or split, and its 35,000 loads behind a 500 ps input delay missed by up to 127 ps. Repair then judged the
clock out of reach and stopped early, leaving the CRC and aligner paths of the engines as they were. With the
tree left to repair the run reached -6 ps before legalization and -60.4 ps after it:

.. code-block:: text

   place: worst setup slack -60.4 ps, total negative slack -3323.9 ps
   g_engine[1].u_engine.save_mode  ->  g_engine[1].u_engine.image_chunk[1396]   -60.37

The same run showed global-route demand above capacity over 22% of the die. The power grid had been defined
with routing blockages on M1 to M8 beside every strap, some 5.3 million rectangles, which took M6 tracks across
the whole width and made the placed DEF 180 MB. The keep-out is a block obstruction, which the grid generator
avoids by itself, so we dropped the blockages. The keep-out check still finds no wire or via inside it. A second
round of timing repair after legalization then won back what the moves to legal sites had cost.

=================================================  ==========  ==========  =================  ===========
run                                                WNS (ps)    TNS (ns)    overflow           area (um2)
=================================================  ==========  ==========  =================  ===========
scan enable tree held, one repair round            -160.5      -36.37      not routed         22,422
scan enable tree repaired                          -60.4       -3.32       22% of the die     23,404
grid without routing blockages, two repair rounds  +18.3       0.00        13,507 edges       22,790
the same flow on the 107,930-cell netlist          +17.4       0.00        6,858 edges        22,234
=================================================  ==========  ==========  =================  ===========

Area is standard cells and taps, by their LEF, without the SRAMs. The final run's report lines:

.. code-block:: text

   place: worst setup slack to clk_core registers 17.4 ps
   place: worst hold slack to clk_core registers -10.0 ps
   place: worst setup slack to clk_mgmt registers 122.5 ps
   place: worst hold slack to clk_mgmt registers 34.6 ps
   place: worst setup slack 17.4 ps, total negative slack 0.0 ps

Two trials did not help. A placement density of 0.55 in place of 0.64 gave +20.4 ps and the same overflow
(13,214 edges). A placement limit of 45% over the two macro channels left taps under the blockage, failed the
placement check and took three times as long, so we dropped it.

Results
-------

=======================================  ============================================================
figure                                   value
=======================================  ============================================================
die                                      326.43 x 217.62 um (1.500:1)
utilization, floorplan                   53.94% (cells at scan-twin area, taps and macros)
utilization, placed                      56.06% (repair buffers, sizing and the scan enable tree)
setup, clk_core and clk_mgmt             +17.4 ps and +122.5 ps, no failing endpoint
hold, ideal clocks at SS                 -10.0 ps on clk_core, not yet repaired
scan                                     16 chains of 2,076 or 2,077 flops, one lockup latch
clock gates on scan_en                   1,007 of 1,007
overflow                                 6,858 gcell edges and 13,117 tracks over the adjusted capacity,
                                         no gcell edge short of free tracks by the router's estimate
stage wall time                          floorplan 3.5 s, grid 1.8 s, scan 4.3 s, place 201 s
=======================================  ============================================================

The early sign-off on the placed DEF passed lock, placement (taps on every row), exceptions, constrained and
sdc, with its usual partial verdict, in 12 minutes on four jobs. It noted that only ``set_max_delay`` times the
two reset pins, and that the flow's SDC names the shift constraints, which the main mode does not list.

Most of the overflow lies in the channel between engines 2 and 3, around the keep-out and at the south corners
of the engine macros, where their west-edge pins turn toward the AXI band. The channel between engines 0 and 1
has the rest.

Paths for the RTL
-----------------

Timing closes at placement, but these paths of the final run have the least slack and the most logic. Depth
counts the cells between the registers, buffers and inverters aside, after repair. All start in
``stream_engine`` or ``stream_scheduler``:

====================================================================  ===========================  =====  ==========
start -> end                                                          logic                        depth  slack (ps)
====================================================================  ===========================  =====  ==========
``u_scheduler.s2_start`` -> ``u_scheduler.s3_last_addr``              add                          17     +17.4
``u_scheduler.seg_length`` -> ``g_engine[3].u_engine.burst_end``      add, across units            16     +21.0
``g_engine[0].u_engine.piece_head`` -> ``reader_end_word``            piece end address add        18     +28.3
``g_engine[2].u_engine.written_words`` -> ``u_axi.u_aw_skid``         burst request, across units  21     +32.8
``g_engine[2].u_engine.walk_addr`` -> ``walk_remaining``              subtract                     22     +39.3
``u_scheduler.do_save`` -> ``u_scheduler.fold_bits``                  round-up add                 21     +40.0
``u_scheduler.do_restore`` -> ``u_scheduler.seg_base``                base add                     22     +42.5
``g_engine[N].u_engine.crc_index``, ``last_chunk`` -> ``u_crc.term``  chunk select and XOR tree    8-15   +35.0
``g_engine[1].u_engine.save_mode`` -> ``side_word``, ``image_chunk``  aligner and selects          13-14  +35.9
====================================================================  ===========================  =====  ==========

The last two held the first two runs at -160.5 and -60.4 ps, before the repair could work on them. Each path of
16 levels or more exceeds the 12 to 15 that the RTL is pipelined for. The CRC path would gain most from registering
``crc_chunk`` ahead of ``u_crc``, and the aligner path from a register between the input select and the shifter.

Not checked
-----------

- The floorplan check fails on utilization: 56.06% placed against 54 +1.5. The outline itself is at 53.94%.
  Its other 16 items pass. It and the picture ran by their own commands on the final DEF, because the RTL had
  changed again and make would have synthesized anew.
- Hold is not repaired and not timed at FF. There is no clock tree, detailed route or DRC yet.
- The grid still warns of two M6 channels that it could not fill. IR drop is not measured.
