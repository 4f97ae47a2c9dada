route-10: power-grid mesh
=========================

Route-10 is route-6 with a new power grid (flow of commit a87ca60); the netlist, floorplan, constraints
and the scripts of every later stage are unchanged. The grid and its trials are in runs/route-7.rst and the
plan's section Power grid. In short:

- M8 and M9 are a mesh over the whole core, 1.5 um straps with a VDD/VSS pair every 5 um, aligned so that
  each bump pad holds four straps of each net. The bumps are fed at 52 points on VDD and 56 on VSS.
- M5 straps are a pair every 5.4 um, with a pair between every two over the semaphore SRAMs. There are no
  M6 straps.
- M8 comes down to M5 through stacks of three cut rows on every other M8 strap of each net, and on every
  strap within 10 um of the south and north core edges and over the semaphore SRAMs.

.. code-block:: text

   pdn: 62 M5 pairs at a 5.4 um pitch, 4 moved to 2.2 um from 8 pin edges of 520 pins, 5 over fakeram7_256x32
   pdn: 2275 stacks taken off the odd M8 rows
   pdn: bump columns -5..1, rows -2..1, 13 VDD and 14 VSS bumps
   place: worst setup slack 64.4 ps, total negative slack 0.0 ps
   cts: worst setup slack at slow 4.0 ps, total negative 0.0 ps
   route: repaired, worst setup slack at slow -35.8 ps, total negative -260.1 ps
   route: detailed route call 1 left 0 violations
   route: extracted, worst setup slack at slow 16.0 ps, total negative 0.0 ps
   clock leaves: 14 registers moved to other leaf nets, 100 buffers added
   eco: 0 router violations
   eco: repaired, worst setup slack at slow 12.5 ps, total negative 0.0 ps
   eco: repaired, worst hold slack at slow 8.5 ps, total negative 0.0 ps
   eco: repaired, worst hold slack at fast 8.0 ps, total negative 0.0 ps
   final: 0 markers of the router's checker
   final: 171898 cells, 26883 um2 of cells and taps

The whole flow from the floorplan to the GDS took about 17 minutes with eight threads.

===========================================  ============  ============
figure (flow's own reports)                  route-6       route-10
===========================================  ============  ============
setup at SS after the ECO                    +6.5 ps       +12.5 ps
hold at FF after the ECO                     +7.9 ps       +8.0 ps
router violations                            0             0
cells                                        167,838       171,898
clock leaf buffers added by the ECO          31            100
===========================================  ============  ============

The floorplan check on the final DEF passes every figure (``make layout_check_final``), and the SLVT
share is 18.7% of 163,783 cells (``scripts/vt_share.tcl``, limit 32%).

Sign-off's IR check on route-10 reads 1.66% on VDD (11.6 mV) and 1.41% on VSS (9.9 mV), against 2.4%
(run signoff-6), where route-6 read 26.8% and 11.6%. The clock report found 31 clock pins over 60 ps at
TT, 71.8 ps at worst, which the clock leaf step of route-11 removes (runs/route-11.rst).
