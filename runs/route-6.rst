route-6: clock leaf registers regrouped in the routed ECO
=========================================================

Route-6 is route-5 with one more step in the routed ECO (commit 7f7e5fd). The clock report of signoff-4 had
found clock-pin slew over sign-off's 60 ps at TT on three leaf nets of the tree, 89.2 ps at worst, at
registers 30 to 60 um from their leaf buffer. Those registers stood there at placement, and the tree
builder had clustered them with its M5 wire estimate; routed on M2 and M3, the long leaf wires were slow.

The ECO now looks at every leaf net whose slew at SS passes 70 ps and takes each register beyond 20 um of
its buffer either to a nearer leaf net of the same gate (within 15 ps of arrival) or, in groups, under a
new buffer beside it, fed where the old buffer is fed. It reroutes only the nets that changed, then repairs
timing as before. The stages up to routing were not rerun, and ``make final`` gives the same final DEF in
the repository as in the trial folder where the step was developed (sha256 752e16ed...).

.. code-block:: text

   clock leaves: 1 registers moved to other leaf nets, 31 buffers added
   eco: clock leaves, worst hold slack at slow -24.3 ps, total negative -429.0 ps
   eco: setup repair, worst setup slack at slow 5.5 ps, total negative 0.0 ps
   eco: 0 router violations
   eco: repaired, worst setup slack at slow 6.5 ps, total negative 0.0 ps
   eco: repaired, worst hold slack at slow 11.5 ps, total negative 0.0 ps
   eco: repaired, worst hold slack at fast 7.9 ps, total negative 0.0 ps
   final: 0 markers of the router's checker
   final: 167838 cells, 26599 um2 of cells and taps

The 31 new buffers take their input from 15 nets, 11 of them clock gate outputs. Only one register found
a nearer leaf of its own gate in time: most of the regrouped registers are engine ``side_word`` bits, whose
gates have few leaves.

A first trial called the router's own clock-tree repair with a 75 ps slew aim and a 30 ps skew limit. Its
first round changed 2,143 clock cells, left the slew at 105 ps by its own measure and lost 14 ps of setup,
and was undone; the trial was stopped.

Clock report
------------

``make clock_report_final``, on the router's extraction:

.. code-block:: text

   clock clk_core slow: 33081 registers, insertion 419.3 to 520.4 ps (mean 451.1), skew 101.1 ps FAIL
   clock clk_core slow: port registers 3687, worst 31.7 ps from the mean ..., 0 over 50.0 ps PASS
   clock clk_core typical: port registers 3687, worst 22.5 ps from the mean ..., 0 over 50.0 ps PASS
   clock clk_core fast: port registers 3687, worst 20.7 ps from the mean ..., 0 over 50.0 ps PASS
   clock clk_mgmt slow: 713 registers, insertion 294.8 to 299.3 ps (mean 297.2), skew 4.6 ps PASS
   clock slew typical: 33795 clock pins, worst 57.2 ps at g_engine[2].u_engine.image_chunk[459]$_DFF_P_/CLK, 0 over 60.0 ps PASS

=========================================  ============  ============
figure                                     route-5       route-6
=========================================  ============  ============
clock-pin slew at TT, worst                89.2 ps       57.2 ps
clock pins over 60 ps at TT                18            0
clk_core skew at SS                        70.7 ps       101.1 ps
clk_core insertion at SS, latest           490.0 ps      520.4 ps
port registers' offset from the mean, SS   31.3 ps       31.7 ps
=========================================  ============  ============

The new buffers hang on the parent nets of the old leaves, whose wires now run out to the regrouped
registers, and the registers behind them arrive up to 30 ps later. The slew limit is sign-off's; skew and
insertion are the plan's own targets, which route-5 already missed.

Checks on the final layout
--------------------------

.. code-block:: text

   final_utilization_pct        61.99% (cells and taps 26599, fill not counted), not judged
   scan_chains                  16 chains, 2112 to 2113 flops, 33794 of 33794 chained PASS
   clock_gate_scan_enable       2118 clock gates, 0 with a test enable off scan_en  PASS
   scan_flop_scan_enable        33794 scan flops, 0 with a shift enable off scan_en  PASS
   signal_layers                flow M2 to M7, 0 signal nets or pins above M7      PASS
   floorplan check: all targets met
   vt share: 159723 cells, LVT 127209, SLVT 32514, other 0, SLVT 20.4% (at most 32%)
   clk_core +0 ps, clk_mgmt +0 ps: shift: PASS, 67630 bits checked on 16 chains
   clk_core +300 ps, clk_mgmt +0 ps: shift: PASS, 67630 bits checked on 16 chains
   clk_core +0 ps, clk_mgmt +300 ps: shift: PASS, 67630 bits checked on 16 chains
   shift timing: aligned, hold at fast: worst 2.3 ps (g_engine[0].u_engine.image_chunk[1374]$_DFF_P_/QN -> g_engine[3].u_engine.side_word[651]$_DFF_P_/SI) PASS
   shift timing: mgmt +300 ps, hold at fast: worst -141.4 ps (scan_in[0] -> u_link.mgmt_tx_data[18]$_DFF_P_/SI) FAIL
   shift timing: core +300 ps, hold at fast: worst 2.3 ps (g_engine[0].u_engine.image_chunk[1374]$_DFF_P_/QN -> g_engine[3].u_engine.side_word[651]$_DFF_P_/SI) PASS

- The floorplan and scan check (``make layout_check_final``) meets every target on the final DEF, and the
  SLVT share is unchanged at 20.4%.
- The scan shift simulation loads and unloads every chain of the final netlist in the three clock cases.
- ``make shift_timing`` gives what it gave on route-5: hold at FF met by 2.3 ps with the clock ports
  aligned and with ``clk_core`` 300 ps late, and missed by 141.4 ps on ``scan_in[0]`` with ``clk_mgmt``
  300 ps late, since the shift SDC counts every port's budget from one ``clk_core`` register.
