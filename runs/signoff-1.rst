signoff-1: the first whole sign-off run
=======================================

We ran ``signoff run signoff/tongs_cse.toml -j 3`` on a copy of the first routed layout of route-2, made
from the frozen RTL, the SDC of that time and the flow's exception file, with the pending list of the
placement stage. The run reads 173,000 cells and needed up to 17 GB. It was stopped after 70 minutes, with
the DRC deck 38 windows into 146, to leave time to land the work, so it gave no verdict.

What it reported before it was stopped:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 95 s
   OPEN  structure    3 of 6 items passed, 183 s
           fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_0
           fail constant_output: 44 constant outputs not listed ... axi_arburst[0], axi_arburst[1], ...
           fail unread_input: 8 unread inputs not listed ... axi_bid[0], axi_bid[1], ...
   PASS  bench        15 of 15 items passed, 251 s
   PASS  coverage     3 of 3 items passed, 339 s
   FAIL  placement    4 of 5 items passed, 742 s
           fail pending/*: nothing fails under the pending row tongs_cse:placement: remove the row
   FAIL  equiv        6 of 7 items passed, 1280 s
           note: compared only with scan_en = 0
   FAIL  crossings    7 of 8 items passed, 1940 s
   FAIL  lvs          7 of 8 items passed, 2270 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   FAIL  rtl          7 of 8 items passed, 2982 s

Placement, equivalence, crossings, LVS and the RTL comparison passed every item of their own, and failed
only on the pending rows that the placement stage had left for them. Those rows are gone. The three
structure items are the scan lockup latch, the fixed AXI fields and the unused response IDs, which the
configuration now allows with their reasons.

The fast corner's functional timing had finished in its folder when the run was stopped:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk_core) | Endpoint: u_link.mgmt_tx_data[24]$_DFF_P_ | -0.7167
   rebuffer5430/A                          0.320000    0.498412   -0.178411 (VIOLATED)

The setup misses all start at ``scan_en``, whose tree the flow had left out of its own timing. The
functional SDC now holds ``scan_en`` low by case analysis (route-3). Hold at FF met by 3.0 ps at its worst.

The DRC deck's first windows hold markers of these rules, in this order of count: V5.M6.AUX.2,
M4.S.5, V4.M5.AUX.2, V2.M3.AUX.2, M5.S.5, LIG.S.4-5, V7.M8.AUX.2 and GATE.S.1. Most lie at the power
grid's via stacks and at the stage macros' pin edges, and were not looked at further in this run.

Not judged: gate-level bench runs, macros, grid (VDD was found connected), power, IR drop, DRC, routing,
corners, parasitics, slack at SS, clocks, goals and record.
