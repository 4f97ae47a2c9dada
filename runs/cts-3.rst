cts-3: where the routed tree loses its skew, and a balance at the leaves
========================================================================

The trials of runs/cts-2.rst left the faster tree of route-14 and route-15 (BUFx12f cells, 90 um steps,
65 ps slew aim) at 111 ps of skew once routed, against 22 ps on the tree builder's estimate. This record
finds where the difference comes from and tries two ways to even the routed tree out. None of them is
taken: the committed flow still builds route-12's tree (row clock_tree of signoff/pending).

All trials ran on 2026-12-21 from commit 91e6ca0, in a scratch copy of the repository that differed from it
only as said below, with eight threads, beside the whole sign-off run signoff-9: the tree of trial t6
(BUFx12f cells, ``-max_slew 65 -distance_between_buffers 90`` in the clock-tree options), the leaf step at
62 ps, and for route-16 and route-17 a call of the balance step in the routed ECO. The balance step is
committed as flow/clock_balance.tcl, which the flow does not call; route-16 ran it without the gate lift
and with two passes that both add cells, route-17 as committed with three passes.

Where the skew comes from
-------------------------

We rebuilt route-15 (the tree of trial t6 with the routed ECO's leaf step at 62 ps; its final DEF equal to
route-15's in cell count, 176,898) and read, for every register of ``clk_core``, the chain of tree cells
above it with their output arrival at SS, once on the router's extraction and once on the placement
estimate of the same database:

- Leaf wires are not the cause: the wire from a leaf driver to its latest register adds 1.8 ps on average
  once routed, and 0.4 ps more than the estimate.
- Most tree stages come out as estimated: the routed delay of a stage differs from the estimate by
  +0.1 ps at the median and +5.8 ps at the 90th percentile. A few stages take 20 to 57 ps more. They
  are all on nets of gated subtrees that span a large part of the die: the subtree under the gate
  ``_036259_`` (a side-word lane gate of engine 2), for one, has a net with 48.7 fF of wire between
  loads 140 um apart, and its next stage takes 94.4 ps routed against 36.9 ps estimated. The latest
  registers on route-15, behind the snapshot buffers' gate copies round the keep-out and behind engine
  3's image-chunk gates, sit below such nets.
- Of the spread, the registers between the 5th and the 95th percentile lie within 39.0 ps (305.5 to
  344.5 ps), and the last percent reaches 405.7 ps.
- Those nets are long, not only bent: of the tree's 4,026 routed nets on route-15's routed database,
  888 span more than 40 um (half-perimeter of their pins), and ``clknet_2_0_0__036259_`` joins five
  pins over 141.6 um and is routed with 240.1 um of wire. At 12 to 19 ohm/um on M5 to M7, a wire's
  delay grows with the square of its length, so a net that is routed longer than estimated loses far
  more time than length: the stage behind that net takes 2.6 times its estimated delay.

The router's own command for evening out a routed tree (tools/README.rst) was tried on route-15's routed
database before any other change: it changed nothing on ``clk_core`` and undid its one round on
``clk_mgmt``.

A balance at the leaves
-----------------------

A script of our own, run in the routed ECO before its clock-leaf step, on the router's extraction at SS:
each leaf net of ``clk_core`` is judged by the earliest and the latest arrival at its registers against
a window of 316 to 342 ps. A late leaf gets the SLVT cell of its LVT clock gate (same footprint), or is
fed from the net one buffer further up its own branch where that net's driver stands within 30 um,
never past a gate; an early leaf gets BUF cells in front of its driver, as many as bring its earliest
register into the window without its latest leaving it. Only the new cells are legalised, only the
changed nets are routed again, and the design is extracted after each pass; the ECO's leaf step and
repairs then run as committed.

==============================  =================  =================  =================
figure                          route-15           route-16           route-17
==============================  =================  =================  =================
delay cell, step assumed        none               BUFx4, 16 ps       BUFx4, 16 ps
passes                          none               2                  3, the last only
                                                                      takes cells out
gated subtrees moved up         none               none               10, then 16
delay cells added, taken out    none               1,561 + 353, 53    1,561 + 350, 85
setup at SS after the ECO       +5.5 ps            +6.7 ps            +3.2 ps
hold at FF after the ECO        +7.9 ps            +7.5 ps            -49.5 ps
cells                           176,898            179,860            177,210
clk_core at SS                  294.7 to 405.7     302.4 to 403.9     266.8 to 396.4
clk_core skew at SS             111.0 ps           101.6 ps           129.7 ps
clk_core, 1st to 95th pct       301.4 to 344.5     314.5 to 346.8     not read
clk_mgmt at SS                  not read           231.5 to 240.0     231.6 to 240.1
clock-pin slew at TT, worst     53.8 ps            54.1 ps            63.7 ps, 5 over
==============================  =================  =================  =================

Clock figures are ``make clock_report_final`` on each final database (route-15's from runs/cts-2.rst).
A first pass written with BUFx2 cells and an assumed 11 ps a cell, on route-15's routed database alone,
found the cells to take 22.7 ps at the median and to slow the driver behind them by as much again; it also
moved leaves onto nets up to 200 um away, and after its second pass the registers spread from 256.7 to
474.2 ps with setup at -111.9 ps, so it was stopped there.

Route-16 narrows the bulk: the registers between the 1st and the 95th percentile now lie within 32 ps,
where route-15's spread over 43 ps. It leaves the tail as it was, because the late leaves sit under the
long gated nets named above, where neither a faster gate nor a buffer less is within reach. Route-17 also
feeds a late gate from one level further up the ungated tree, where the whole subtree can come earlier;
some subtrees then came too early (266.8 ps), five clock pins passed 60 ps at TT, and its ECO ended
with hold missed by 49.5 ps at FF, after the third round of the routed repair was taken back for 742
router violations, so route-17 is not taken either.

What this tells the next step: the skew target needs the tree's nets kept short where the tree is built,
above all in the wide gated subtrees (by more copies of those gates, or a shorter span for each net of
the tree), and the leaf balance then needs finer steps than a whole buffer, such as sizes of the leaf
driver. The delay cells also cost hold margin at FF.
