cts-4: shorter tree nets, and a balance of the routed trunk
===========================================================

Routed, the tree of ``clk_core`` on route-18 is late in the east of the die and early in the west, and
its registers between the 5th and the 95th percentile spread over 47.8 ps where the tree builder's
estimate gave 10.5 ps (runs/route-18.rst). We tried three changes against that, each in a scratch copy of
commit 2616c0e with eight threads, beside the whole sign-off run signoff-10. None is taken: the
committed flow builds route-18, which signoff-10 judged.

Route-19 changes only the tree builder's options (CTS_ARGS): buffers at most 40 um apart in place of 60,
and sink clusters of at most 25 um (``-distance_between_buffers 40 -sink_clustering_max_diameter 25``),
so that fewer nets of the tree run round the keep-out. Route-20 keeps route-18's tree and adds a step
to the routed ECO, before its clock-leaf step (flow/clock_trunk_balance.tcl, which the flow does not
call): the eight subtrees seven buffers below the port are compared by the mean arrival of their
registers at SS on the router's extraction, and each subtree more than 9 ps ahead of the latest gets a
copy of its driver cell in front of its net. Three passes, each routed and extracted again, added five
cells:

.. code-block:: text

   clock trunk: clknet_6_0_0_clk_core mean 426.2 ps, 27.4 ps before the latest subtree
   clock trunk: clknet_6_2_0_clk_core mean 429.1 ps, 24.4 ps before the latest subtree
   clock trunk: clknet_6_4_0_clk_core mean 431.7 ps, 21.9 ps before the latest subtree
   ...
   clock trunk: clock_trunk_1_net64731 mean 448.2 ps, 8.9 ps before the latest subtree
   clock trunk: clock_trunk_5_net64735 mean 457.1 ps, 0.0 ps before the latest subtree
   eco: repaired, worst setup slack at slow 6.1 ps, total negative 0.0 ps
   eco: repaired, worst hold slack at fast 7.8 ps, total negative 0.0 ps

==========================================  =============  =============  =============
figure                                      route-18       route-19       route-20
==========================================  =============  =============  =============
tree                                        60 um steps    40 um, 25 um   route-18's
                                                           clusters
trunk balance in the ECO                    none           none           5 cells
gcell edges over capacity, global route     4,361          3,255          4,361
setup at SS after the ECO (flow's own)      +22.7 ps       +7.9 ps        +6.1 ps
hold at FF after the ECO                    +8.0 ps        +8.1 ps        +7.8 ps
cells                                       171,260        174,559        171,528
clk_core insertion at SS                    413.6-513.2    519.3-593.3    430.8-513.7
clk_core skew at SS                         99.7 ps        74.1 ps        83.0 ps
clk_mgmt insertion at SS                    360.4-367.1    313.9-320.8    360.4-367.1
clk_mgmt skew at SS                         6.7 ps         7.0 ps         6.7 ps
clock-pin slew at TT, worst                 58.3 ps        46.5 ps        58.3 ps
port registers' offset from the mean, SS    41.5 ps        28.7 ps        30.6 ps
==========================================  =============  =============  =============

Clock figures are ``make clock_report_final`` on each final database.

- Shorter nets follow their estimate more closely: route-19 loses 25 ps of skew against route-18. But
  the tree needs more levels for them, and its insertion grows by 110 ps. ``clk_mgmt``, whose tree is
  built with the same options, meets both of its targets on route-19 (313.9 to 320.8 ps).
- The trunk balance evens out the eight subtrees' means to within 7 ps and takes 16.7 ps off the skew
  at the cost of 17 ps on the earliest register and 11 ps on the mean. The latest register does not move,
  because it lies behind a gated subtree under the slow north-east part of the trunk.
- On route-20 the registers after 480 ps all sit behind clock gates whose own clock pins are reached
  by leaf nets round the keep-out at 472 to 479 ps, such as ``clknet_leaf_98_clk_core`` and
  ``clknet_leaf_97_clk_core`` at the snapshot buffers' gates. Their branch comes within 6 ps of its
  estimate down to the ninth level and then loses 33 ps on two nets that cross the keep-out:
  ``clknet_leaf_1_clk_core`` (a BUFx12f at (251, 105), just south of it, with six loads 95 um apart
  and 153 um of wire) takes 24 ps more than estimated, and ``clknet_leaf_24_clk_core`` (a BUFx12f at
  (256, 153), just north of it) 9 ps more. Delaying the rest of the tree to that branch costs
  insertion, so the next step has to keep the tree's nets from crossing the keep-out, for example by a
  driver on each side of it, before the tree is balanced.

A split of the nets that cross the keep-out
-------------------------------------------

Route-21 tried that on route-18's placement with a script in the clock-tree stage, run right after the
tree builder: every tree net driven by a buffer, whose loads lie both north and south (or east and west)
of the keep-out within 4 um of its edges, gave the loads on the far side from its driver a copy of the
driver, fed from the driver's own input net and placed among them. It split ten nets, among them
``clknet_leaf_1_clk_core``. The script was not kept.

.. code-block:: text

   keep-out split: clknet_leaf_1_clk_core, 2 loads north of the keep-out to clock_split_1
   keep-out split: 10 tree nets split
   eco: repaired, worst setup slack at slow 17.0 ps, total negative 0.0 ps
   eco: repaired, worst hold slack at fast 8.1 ps, total negative 0.0 ps
   clock clk_core slow: 33081 registers, insertion 415.1 to 514.2 ps (mean 445.5), skew 99.1 ps FAIL
   clock clk_core slow: port registers 3687, worst 48.6 ps from the mean at u_axi.r_beat_data[485]$_DFF_P_/CLK, 0 over 50.0 ps PASS

The skew did not move. The copy north of the keep-out is fed from the net one level up, which now runs
from its driver at (232, 71) to four loads 119 um apart over 178 um of wire. That net takes 37 ps more
than before, and the whole subtree below it comes later. The branch to the snapshot buffers' gates gains
14 ps and the rest of its subtree loses more. A split of this kind needs the tree balanced again after it,
with the split in the builder's estimate, so it belongs inside the tree builder's own clustering rather
than after it.

Not checked
-----------

- No trial went through sign-off, the shift simulation or the shift timing. Their slacks are the
  flow's own.
