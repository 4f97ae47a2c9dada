route-22: the mended RTL, scan_en timed in shift, and clock gates sized for new leaf buffers
==========================================================================================

Route-22 is the layout of the second change after the RTL freeze (plan, section RTL freeze): a completion
status confirmed by the credit of its last flit, status fields kept from the moment a command is handled,
26-bit image lengths and four smaller port and status fixes. The constraints changed with it. The shift mode
times ``scan_en`` to every SE pin, and the routed ECO bounds it in the same way instead of making its paths
false. Everything was synthesized again and laid out on the frozen outline with the committed scripts, on
8 threads, from commit 3c122ab.

.. code-block:: text

   cells 109545, registers 33918 (synthesis; 109,236 and 33,794 before)
   route: extracted, worst setup slack at slow 3.3 ps, total negative 0.0 ps
   eco: routed, worst hold slack at fast -97.0 ps, total negative -22518.0 ps
   clock leaves: clone_5_g_engine_3__u_engine_g_side_word_1__g_lane_0__u_cg_lane_u_icg from ICGx1_ASAP7_75t_L to ICGx4_ASAP7_75t_L
   clock leaves: 0 registers moved to other leaf nets, 37 buffers added
   eco: 0 router violations
   eco: repaired, worst setup slack at slow 6.0 ps, total negative 0.0 ps
   eco: repaired, worst hold slack at slow 13.2 ps, total negative 0.0 ps
   eco: repaired, worst hold slack at fast 8.0 ps, total negative 0.0 ps
   final: 0 markers of the router's checker
   final: 168789 cells, 26635 um2 of cells and taps

The hold miss of 97 ps before the ECO is new. It is the ``scan_en`` tree, now timed, at the SE pins of
``clk_mgmt`` registers with that clock taken 300 ps late, as the tester may set the two ports apart in shift.
The ECO's hold repair closed it with 1,330 buffers in its first round.

Clock gates under new leaf buffers
----------------------------------

The first build of this layout passed the router and the ECO's timing, but our clock report read 223.9 ps
of skew on ``clk_core`` at SS, and six pins stood past the 320 ps slew limit. The ECO's leaf step had split
a leaf net of engine 3 whose buffer hangs from an ICGx1 clone, and it puts new buffers beside the old one,
on the same input net. The ICGx1 then drove five buffers spread over 60 um, 38 fF, at 472 ps of slew, and its
14 registers arrived at 554 to 573 ps against 349 to 420 ps for all the others. The leaf step now sizes such
a gate up to ICGx4 (flow/clock_leaf_repair.tcl), and the ECO places it again with the new buffers. On
route-22 it sized three gates.

=============================================  ======================  ======================
figure (our clock report, SS unless TT)        first build             route-22
=============================================  ======================  ======================
clk_core skew                                  223.9 ps                70.1 ps
clk_core insertion                             349.3 to 573.2 ps       349.4 to 419.5 ps
clk_mgmt skew and insertion                    9.5 ps, 279.6 to 289.1  9.5 ps, 279.6 to 289.1
clock-pin slew at TT                           60.7 ps (1 over 60)     52.4 ps
pins over the slew limit                       6, worst 472 ps         0
port registers from the mean, clk_core         29.7 ps                 29.5 ps
=============================================  ======================  ======================

The 70.1 ps is the lowest skew of any routed layout of the block so far, but it still misses the plan's
30 ps, and the insertion misses 350 ps by 70 ps (row clock_tree of signoff/pending). ``clk_mgmt`` meets
both targets.

An earlier trial of the same RTL, before the 26-bit change and with a first version of the ECO's
``scan_en`` bound, ended its ECO at -73.6 ps of setup and -10.9 ps of hold at FF, with 166 pins over
their limits, after three hold rounds that each found the same 1,570 endpoints. It was not kept, and the
committed ECO did not repeat it.

Stage times
-----------

=========  ======  =========
stage      wall    peak
=========  ======  =========
synthesis  23 s    1.2 GB
place      63 s    1.6 GB
cts        110 s   3.2 GB
route      298 s   6.1 GB
eco        102 s   5.0 GB
=========  ======  =========

Placement's global route left 1,641 gcell edges over the adjusted capacity, against 3,921 on route-18.
