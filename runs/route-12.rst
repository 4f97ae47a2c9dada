route-12: scan_en buffers without a load taken out
==================================================

Route-12 is route-11 with one change in the clock-tree stage (flow/cts.tcl, commit 06a1133): after the
SE pins of the scan flops and clock gates are regrouped under new scan_en leaf buffers, a buffer that the
tree builder had put on a scan_en leaf net and that lost every pin it fed is taken out, with any buffer
above it left without a load. On route-11 those 104 buffers drove nothing, and the shift timing failed on
them (``scan_en`` reached pins that are no SE pins). Synthesis, the floorplan, the grid, scan and
placement are route-10's and route-11's, bit for bit; the stages from the clock tree on were run again,
and their repairs came out differently.

.. code-block:: text

   cts: 7935 scan_en loads moved off their leaves under 498 new leaf buffers
   cts: 104 scan_en buffers left without a load removed
   cts: worst setup slack at slow 7.8 ps, total negative 0.0 ps
   route: 4361 gcell edges over capacity
   route: repaired, worst setup slack at slow -29.0 ps, total negative -201.8 ps
   route: detailed route call 1 left 0 violations
   route: extracted, worst setup slack at slow 7.3 ps, total negative 0.0 ps
   clock leaves: 2 registers moved to other leaf nets, 160 buffers added
   eco: 0 router violations
   eco: 0 antenna violations
   eco: repaired, worst setup slack at slow 7.0 ps, total negative 0.0 ps
   eco: repaired, worst hold slack at slow 10.3 ps, total negative 0.0 ps
   eco: repaired, worst hold slack at fast 8.0 ps, total negative 0.0 ps
   final: 0 markers of the router's checker
   final: 170259 cells, 26703 um2 of cells and taps

The stages from the clock tree to the GDS took 27 minutes with eight threads, beside other runs.

===========================================  ============  ============
figure (flow's own reports)                  route-11      route-12
===========================================  ============  ============
setup at SS after the ECO                    +12.7 ps      +7.0 ps
hold at SS, at FF after the ECO              +8.5, +8.0    +10.3, +8.0
router violations                            0             0
cells                                        171,998       170,259
clock leaf buffers added by the ECO          153           160
===========================================  ============  ============

``make clock_report_final`` on route-12:

=========================================  ============  ============
figure                                     route-11      route-12
=========================================  ============  ============
clock-pin slew at TT, worst                58.2 ps       58.3 ps
clock pins over 60 ps at TT                0             0
clk_core skew at SS                        98.8 ps       81.0 ps
clk_core insertion at SS                   411.9-510.7   413.6-494.6
clk_mgmt insertion at SS                   360.3-366.8   360.3-367.1
port registers' offset from the mean, SS   44.2 ps       42.3 ps
=========================================  ============  ============

The latest register of ``clk_core`` (494.6 ps) sits behind a snapshot buffer's clock gate and one of the
ECO's leaf buffers, 29 um west of the gate. At the clock-tree stage, on placement parasitics, the same tree
read 424.2 to 450.2 ps and 25.9 ps of skew, so most of the skew comes with routing and the ECO's leaf
buffers, and the insertion delay is the tree's own. Trials of the tree itself are in runs/cts-2.rst.
