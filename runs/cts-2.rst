cts-2: clock-tree trials for the insertion target
=================================================

On route-12 the tree of ``clk_core`` reaches its registers 413.6 to 494.6 ps after the port at SS and
``clk_mgmt`` 360.3 to 367.1 ps, against the plan's 350 ps, with 81.0 ps of skew against 30 ps
(runs/route-12.rst). We traced the clock path to the latest and earliest registers on the clock-tree
stage's database. The tree of ``clk_core`` has 15 levels: the two trunk levels below the root are BUFx4
cells driving 50 to 57 um of wire (40 and 50 ps each), one level further down stands a buffer 0.7 um from
its driver, and the trunk runs from the west edge to the middle of the die and back. ``clk_mgmt`` crosses
the die from its port in the east to its registers in the west in 60 um steps, mostly with BUFx4 and
BUFx6f.

The trials ran the clock-tree stage alone (flow/cts.tcl with its repairs), from route-12's placement,
each with three threads and a copy of the flow that differed only in the tree's cell list and the
builder's options. The tree figures are the builder's own, at SS on placement parasitics and without
the 5% derate. The scratch copies are not kept; the options are given here in full.

=====  ==========================  ================  ==================  ===========  =============  =========  =========
trial  tree cells                  buffer distance   slew aim at SS      clk_core     clk_mgmt       setup SS   hold FF
=====  ==========================  ================  ==================  ===========  =============  =========  =========
base   BUFx4, x6f, x8, x12f        60 um             80 ps               402.7-424.5  351.1-356.0    +7.8       +5.1
t1     BUFx8, x12f                 60 um             80 ps               398.9-425.3  292.5-297.4    +35.3      +5.0
t2     BUFx12f                     60 um             80 ps               332.1-366.4  293.5-302.5    +8.7       +5.1
t3     BUFx8, x12f                 90 um             80 ps               342.0-369.3  265.7-275.0    +31.4      +5.1
t4     BUFx12f                     90 um             80 ps               282.8-311.6  252.6-265.9    +27.7      +5.1
t5     BUFx8, x12f                 120 um            80 ps               300.2-322.6  244.7-252.5    +38.0      +1.4
t6     BUFx12f                     90 um             65 ps               287.2-312.9  220.7-228.0    +22.4      +5.0
t7     BUFx12f                     90 um, clusters   80 ps               316.8-339.3  260.6-266.1    +15.7      +5.1
                                   of 25 um at most
=====  ==========================  ================  ==================  ===========  =============  =========  =========

Every trial kept ``-max_skew 25 -clone_clock_gates -no_tree_balance``; the slacks are the stage's own
after its repairs, in ps. The builder's skew of ``clk_core`` stayed between 22 and 34 ps in all of them.
With the derate and the SRAM clock buffers, ``make clock_report`` on the stage's database read
``clk_core`` at 301.6 to 333.8 ps with 32.1 ps of skew for t6, 315.2 to 341.7 ps with 26.5 ps for t5,
and 424.2 to 450.2 ps with 25.9 ps for the base, so t5 and t6 meet the insertion target on placement
parasitics and t5 the skew target too. t6 also keeps every clock pin under 51 ps at TT, where the base
had 20 pins over 60 ps before the routed ECO's leaf step.

Two of them went on through routing. Route-13 (t5) was stopped after global routing, where repair left
-68.2 ps of setup at SS and -61.2 ps of hold at FF. Route-14 (t6) was taken to the GDS:

.. code-block:: text

   route: repaired, worst setup slack at slow -40.0 ps, total negative -535.5 ps
   route: detailed route call 1 left 0 violations
   route: extracted, worst setup slack at slow 5.5 ps, total negative 0.0 ps
   clock leaves: 0 registers moved to other leaf nets, 7 buffers added
   eco: repaired, worst setup slack at slow 5.9 ps, total negative 0.0 ps
   eco: repaired, worst hold slack at fast 8.0 ps, total negative 0.0 ps
   final: 0 markers of the router's checker
   final: 176435 cells, 27332 um2 of cells and taps

=========================================  ============  ============
``make clock_report_final``                route-12      route-14
=========================================  ============  ============
clk_core insertion at SS                   413.6-494.6   294.7-406.5
clk_core mean arrival at SS                441.8         321.7
clk_core skew at SS                        81.0 ps       111.8 ps
clk_mgmt insertion at SS                   360.3-367.1   231.3-239.7
clock-pin slew at TT, worst                58.3 ps       61.0 ps (3 pins over 60)
port registers' offset from the mean, SS   42.3 ps       32.4 ps
=========================================  ============  ============

Route-14 meets the insertion target on ``clk_mgmt`` and brings the mean of ``clk_core`` 120 ps earlier,
but its skew is worse: of its 33,081 registers, 32,349 arrive between 290 and 350 ps, 30,770 of them
between 300 and 340 ps, and 732 trail to 406.5 ps; the latest sit behind the clock gates of the snapshot
buffers and of one image chunk of engine 3. On the path to the latest, a BUFx12f that feeds 11 copies
of clock gates takes 72.6 ps on its routed net, the copied gate, an LVT ICGx3, 57.1 ps, and one of the
ECO's leaf buffers 26.7 ps more, and one trunk level above them 57.0 ps, where the other levels take
17 to 35 ps each. That BUFx12f stands at (252.5, 118.5), just south of the keep-out
(239.5 to 263.5 by 119.2 to 143.2 um), and the gate copy at (264.3, 129.3), just east of it, so their net
has to run round a square that is closed from M1 to M8; the tree builder placed both there. Routed, even the bulk of the tree spreads over 40 ps, where
the builder's estimate was 26 ps for all of it. Route-14 also misses
sign-off's clock-pin slew at TT on three pins, which the ECO's leaf step, set to act above 70 ps at SS,
does not see. Route-15 is route-14 with the leaf step acting above 62 ps at SS rather than 70 ps, rerun from
route-14's routed database through the ECO: it added 91 leaf buffers (7 on route-14), kept every clock
pin under 53.8 ps at TT, and left the rest as it was (setup +5.5 ps at SS, hold +7.9 ps at FF,
``clk_core`` 294.7 to 405.7 ps with 111.0 ps of skew, 176,898 cells). The leaf step thus mends the slew
of the faster tree, and what stands between it and the skew target is the late branch round the
keep-out and the 40 ps spread of the routed bulk. The committed flow stays at route-12's tree until
those are mended (row clock_tree of signoff/pending).
