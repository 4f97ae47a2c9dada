route-11: clock leaf nets split in the routed ECO
================================================

Route-11 is route-10 with a change to the clock leaf step of the routed ECO (flow/clock_leaf_repair.tcl);
the stages up to routing are route-10's. On route-10 the clock report found 31 clock pins over
sign-off's 60 ps at TT, on two nets:

- A leaf net of engine 0 had taken seven registers moved from two neighbouring leaves, each within
  reach and arrival window, and its BUFx4 then drove 17 pins at up to 71.8 ps.
- A clock gate output in engine 1 (ICGx5, 18 pins) was over the slew with only three registers out of
  reach, so moving those left 15 at 64 ps.

A leaf net now takes moved registers only while it has fewer than 12 pins, and a leaf net over the slew
limit with no register out of reach, or with more than 12 within reach, also hands the farther half of
those within reach to a new buffer.

.. code-block:: text

   clock leaves: 2 registers moved to other leaf nets, 153 buffers added
   eco: 0 router violations
   eco: repaired, worst setup slack at slow 12.7 ps, total negative 0.0 ps
   eco: repaired, worst hold slack at slow 8.5 ps, total negative 0.0 ps
   eco: repaired, worst hold slack at fast 8.0 ps, total negative 0.0 ps
   final: 0 markers of the router's checker
   final: 171998 cells, 26896 um2 of cells and taps

``make clock_report_final`` on each layout:

=========================================  ============  ============  ============
figure                                     route-6       route-10      route-11
=========================================  ============  ============  ============
clock-pin slew at TT, worst                57.2 ps       71.8 ps       58.2 ps
clock pins over 60 ps at TT                0             31            0
clk_core skew at SS                        101.1 ps      98.8 ps       98.8 ps
clk_core insertion at SS, latest           520.4 ps      510.8 ps      510.7 ps
clk_mgmt insertion at SS, latest           299.3 ps      366.9 ps      366.8 ps
port registers' offset from the mean, SS   31.7 ps       43.8 ps       44.2 ps
leaf buffers added by the ECO              31            100           153
=========================================  ============  ============  ============

The clock tree itself is the one the tree builder made for route-10's placement. Its clk_mgmt
insertion grew by 67 ps against route-6 and now misses the plan's 350 ps as well as clk_core's
skew and insertion do (row clock_tree of signoff/pending).
