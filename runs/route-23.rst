route-23: route-22 with scan_en held 10 ps earlier in the routed ECO
====================================================================

Route-23 is route-22 with one change in the routed ECO: ``scan_en``'s early input delay is set 10 ps before
``clk_core``'s mean arrival, not at it. Sign-off's shift mode refers ``scan_en`` to the mean arrival of the
shift clock over both clock ports' sinks, and on route-22 it read one SE pin's hold at -1.7 ps at FF
(signoff-13). Everything was built again from synthesis on a new machine with the committed scripts, on 8
threads, from commit 19911ca. Synthesis, placement, the clock tree and routing gave the same results as
route-22; the ECO added one cell more.

.. code-block:: text

   cells 109545, registers 33918 (synthesis)
   route: extracted, worst setup slack at slow 3.3 ps, total negative 0.0 ps
   eco: routed, worst hold slack at fast -97.0 ps, total negative -22518.0 ps
   clock leaves: 0 registers moved to other leaf nets, 37 buffers added
   eco: 0 router violations
   eco: 0 antenna violations
   eco: repaired, worst setup slack at slow 6.0 ps, total negative 0.0 ps
   eco: repaired, worst hold slack at slow 13.1 ps, total negative 0.0 ps
   eco: repaired, worst hold slack at fast 8.0 ps, total negative 0.0 ps
   final: 0 markers of the router's checker
   final: 168790 cells, 26635 um2 of cells and taps

==================================================  =====================  =====================
figure                                              route-22               route-23
==================================================  =====================  =====================
sign-off slack, setup at SS (func)                  not read alone         +16.8 ps
sign-off slack, hold at FF, func and shift          -1.7 ps (shift, FF)    +2.8 ps and +2.6 ps
our shift timing, worst scan_en hold at FF          +2.7 ps                +5.3 ps
our shift timing, worst chain hold at FF            -0.6 ps                -0.6 ps
clk_core skew and insertion at SS                   70.1 ps, 349.4-419.5   the same
clk_mgmt skew and insertion at SS                   9.5 ps, 279.6-289.1    the same
clock-pin slew at TT                                52.4 ps                52.4 ps
SLVT share                                          18.8% of 160,674       18.8% of 160,675
utilization, scan stage and final                   54.41%, 62.06%         54.41%, 62.04%
==================================================  =====================  =====================

The sign-off figures of route-23 are from ``signoff run --only slack,electrical`` (both passed, 36 of 36
and 13 of 13 items), the others from our clock report, shift timing script, floorplan check and Vt count.

Chain hold in our own shift timing
----------------------------------

Our shift timing script still fails one chain path by 0.6 ps at FF in each clock case, from
``g_engine[2].u_engine.mem_wdata[207]`` to the SI pin of ``g_engine[0].u_engine.side_word[972]``, whose
wire takes 0.1 ps, so the clock arrivals decide it. The routed ECO reads the same path at +8.6 ps: its
extraction puts the launch and capture clock arrivals 20 and 14 ps later than the extraction that the
script uses. Sign-off's shift mode does not report it.
It is listed in row shift_hold of signoff/pending.

Stage times
-----------

=========  ======  =========
stage      wall    peak
=========  ======  =========
place      50 s    1.6 GB
cts        92 s    3.2 GB
route      206 s   6.1 GB
eco        69 s    5.0 GB
=========  ======  =========

.. image:: route-23.png
   :width: 480
   :alt: routed layout of route-23
