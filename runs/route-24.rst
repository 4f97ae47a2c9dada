route-24: route-23 with a shift hold ECO
========================================

Route-24 is route-23 with one stage more between the routed ECO and the final database: the shift hold ECO
(``make shift_hold``). Everything before it is route-23's, taken up from its stage databases: synthesis ran
again for a comment in the decoder and gave the same netlist byte for byte, so the stage stamps stopped
there. Built on 8 threads (the lister on 4) from commit e3a0c05.

Why
---

On route-22 and route-23 our own shift timing check (``make shift_timing``) failed one chain path by 0.6 ps
at FF in each of its three clock cases, from ``g_engine[2].u_engine.mem_wdata[207]`` to the SI pin of
``g_engine[0].u_engine.side_word[972]``. Its wire takes 0.1 ps, so the clock arrivals decide it. The routed
ECO mends hold with 8 ps in hand on the router's own extraction, which puts this path's launch and capture
clocks 20 and 14 ps later than the extraction that the check uses and reads the path at +8.6 ps; the margin
did not cover the difference between the two extractions on a path whose data wire is this short. route-18
had passed the check with +0.8 ps.

What the stage does
-------------------

``flow/shift_hold_endpoints.tcl`` extracts the routed ECO's DEF as the check does (extraction rules, SPEF,
the shift SDC, hold at FF) and lists every SI pin, the lockup latch's D, the scan outputs and every SE pin
whose hold slack is under 5 ps in any of the check's three clock cases. ``flow/shift_hold_eco.tcl`` puts one
BUFx2 for each 6 ps short of the margin just ahead of each listed pin, moves only the new cells to legal
sites, and routes only the nets that changed. On route-23's routed ECO:

.. code-block:: text

   shift hold: aligned, 9 endpoints below 5.0 ps at FF
   shift hold: mgmt_late, 9 endpoints below 5.0 ps at FF
   shift hold: core_late, 9 endpoints below 5.0 ps at FF
   shift hold: g_engine[0].u_engine.side_word[972]$_DFF_P_/SI at -0.58 ps (aligned), 1 buffers
   shift hold: g_engine[2].u_engine.capture_data[231]$_DFF_P_/SI at 3.76 ps (core_late), 1 buffers
   shift hold: u_snp.u_rsp_skid.out_data[442]$_DFF_P_/SI at 3.92 ps (aligned), 1 buffers
   ...
   shift hold: g_engine[0].u_engine.op_flush$_DFFE_PP_/SI at 4.99 ps (aligned), 1 buffers
   shift hold: 9 buffers inserted
   shift hold: 0 router violations
   shift hold: 0 antenna violations
   final: 0 markers of the router's checker
   final: 168799 cells, 26636 um2 of cells and taps

The list took 379 s and 5.0 GB, the ECO 13 s and 2.8 GB. A second build from the same list gave the same
DEF byte for byte.

The check on route-24
---------------------

.. code-block:: text

   shift timing: aligned, hold at fast: worst 5.0 ps (g_engine[3].u_engine.image_chunk[1940]$_DFF_P_/QN -> g_engine[3].u_engine.side_word[337]$_DFF_P_/SI) PASS
   shift timing: aligned, scan_en, hold at fast: worst 5.3 ps (scan_en -> g_engine[3].u_engine.image_chunk[1229]$_DFF_P_/SE) PASS
   shift timing: mgmt +300 ps, hold at fast: worst 5.0 ps (...) PASS
   shift timing: core +300 ps, hold at fast: worst 5.0 ps (...) PASS
   shift timing: all cases pass

==================================================  =====================  =====================
figure                                              route-23               route-24
==================================================  =====================  =====================
our shift timing, worst chain hold at FF            -0.6 ps                +5.0 ps
our shift timing, worst scan_en hold at FF          +5.3 ps                +5.3 ps
our shift timing, worst chain setup at SS           +4,404.0 ps            +4,404.0 ps
sign-off slack, setup at SS, and hold at FF         +16.8 ps, +2.6 ps      +16.3 ps, +3.7 ps
clk_core skew and insertion at SS                   70.1 ps, 349.4-419.5   69.9 ps, 349.4-419.3
clk_mgmt skew and insertion at SS                   9.5 ps, 279.6-289.1    the same
clock-pin slew at TT                                52.4 ps                52.4 ps
SLVT share                                          18.8% of 160,675       18.8% of 160,684
utilization, scan stage and final                   54.41%, 62.04%         54.41%, 62.04%
==================================================  =====================  =====================

Route-24's sign-off figures in this table are from ``signoff run --only slack,electrical`` (both passed,
36 of 36 and 13 of 13 items, 867 s); the others from our clock report, shift timing check, floorplan
check and Vt count. The routing of the nine nets moved a few neighbouring wires, which shows in the clock
report's last digits.

On route-24 ``make shift_sim`` flushed all 16 chains of the final netlist in the three clock cases (67,842
bits each, none wrong, 132 s), ``make xcheck`` passed and ``make layout_check_final`` met every target. A
one-off probe timed the functional SDC on the shift timing check's extraction of route-24: worst hold +2.2 ps
at FF (``snp_rd_rsp_data[65]`` into the response skid buffer) and worst setup +32.5 ps at SS.

.. image:: route-24.png
   :width: 480
   :alt: routed layout of route-24
