route-7 to route-9: power-grid mesh trials
==========================================

The grid of route-6 dropped 26.8% on VDD and 11.6% on VSS against 2.4% (run signoff-5). Its M8 and M9
straps ran only under the bump rows and columns, four to a pad, so current crossed up to 20 um of
0.12 um M5 between M8 rows, and the strips north and south of the outer bump rows, about 30 um deep, had
no M8 or M9 at all. Sign-off's IR analysis prices M8 and M9 like M7, at 0.401 ohm per square, so a few
1.6 um top straps are no low-resistance feed either.

Trials on route-6's layout
--------------------------

We rebuilt the grid on route-6's routed database and solved it with OpenROAD's IR analysis, with the
layer and via resistances and the instance powers that signoff-5's ir check had used, and its feed
points taken from the bump pins as ``scripts/bump_sources.tcl`` takes them. On route-6's own grid this
gave sign-off's figure exactly (26.77% on VDD). With each group of layers set near zero resistance in
turn, the drop fell most for M5 and M6 (to 4.8%), then the rails (17.8%), then M8 and M9 (23.3%), so the
lower grid, fed from too few M8 rows, was the main fault.

=====================================================  ==========  ==========
grid on route-6's placement                            VDD         VSS
=====================================================  ==========  ==========
route-6 (M8/M9 under bumps, M5 10.8 um)                26.77%      not run
M8/M9 mesh, 5 um pairs, M5 10.8 um                     2.71%       2.25%
the same, M8 pairs every 10 um                         6.04%       4.35%
M8/M9 mesh, M5 5.4 um, seven-row stacks everywhere     1.90%       1.60%
M8/M9 mesh, M5 5.4 um, no M6, three-row stacks         2.39%       2.43%
route-9's grid (extra M5 over the semaphore SRAMs,
three-row stacks on every other row over the others)   1.64%       1.41%
route-10's grid (every other stack row everywhere
but near the south and north edges)                    1.67%       1.43%
=====================================================  ==========  ==========

These are trial estimates on the old placement, not sign-off figures. The trials were scratch runs and
their scripts are not kept.

Route-7 and route-8
-------------------

Route-7 took the mesh with M5 at 5.4 um and a seven-row stack on every crossing of M8 and M5 through
the flow. The stacks' pads on M6 are 534 nm tall, and with a stack on every M8 strap they closed a band
of M6 tracks every 2.5 um, more than a quarter of M6, where the old grid had closed about 6%. Over the
stage SRAMs M6 is the only horizontal layer. Global routing led wires round the closed tracks:

.. code-block:: text

   route: global route, worst setup slack at slow -948.5 ps, total negative -2434702.0 ps
   route: repaired, worst setup slack at slow -510.2 ps, total negative -668260.9 ps

Detailed routing stalled near 280 violations after ten passes, and the run was stopped.

Route-8 put 0.544 um M6 straps under every other M8 strap of each net, to take in the pads of the stacks
there. The grid generator made no stack where an M6 strap of the same net lay under the M8 strap, so the
stacks went to the other rows and the M6 straps came on top of their pads. Global routing read -642.0 ps,
and the run was stopped there.

Route-9 kept the mesh, dropped the M6 straps, cut the stacks to three rows (214 nm pads) and, over the
stage and context SRAMs, kept the stacks of every other M8 strap only. A first try of it left an M6 patch
of each stack taken off (the generator draws one beside the cuts), which the IR analysis found as 276
loose shapes. With the patches gone, global routing still read -462.3 ps and -445.2 ps after repair,
with 6,942 gcell edges over capacity, most of them horizontal at the pin edges of engines 1 and 2. The
run was stopped there. The first try, which differed only by those patches, had read -211.7 ps and
-241.7 ps after repair, so part of the gap between route-9 and route-10 is the placement's sensitivity to
small changes ahead of the clock tree (doc/design_review.rst, known weaknesses), not the grid alone.

Route-10 (runs/route-10.rst) keeps the stacks of every other M8 strap over the whole core.

=====================================  ==========  ==========  ==========  ==========
global route                           route-6     route-7     route-9     route-10
=====================================  ==========  ==========  ==========  ==========
worst setup at SS, before repair       -225.6 ps   -948.5 ps   -462.3 ps   -191.2 ps
worst setup at SS, after repair        -120.7 ps   -510.2 ps   -445.2 ps   -35.8 ps
gcell edges over capacity, placement   3,483       5,836       4,435       3,921
=====================================  ==========  ==========  ==========  ==========
