route-5: scan_en leaves regrouped after the tree, capped grid vias, and a setup repair in the ECO
=================================================================================================

The run starts from the same netlist as route-4 (109,236 cells) and rebuilds every stage with the flow of
commit 38aad2f: the M5 to M8 via stacks of the grid have at most seven cut rows, every net that carries
SE pins is regrouped after the clock tree so that no SE pin lies over 25 um from its driver, and the
routed ECO releases ``scan_en`` from its case analysis, keeps 8 ps of hold in hand, repairs setup plainly
before its rounds and calls the router again while violations remain (it was not needed here). ``make final`` rebuilds it from the committed scripts.

.. code-block:: text

   cts: 8197 scan_en loads moved off their leaves under 515 new leaf buffers
   route: 0 gcell edges over capacity
   route: 4174 gcell edges over capacity after repair
   route: repaired, worst setup slack at slow -120.7 ps, total negative -7823.5 ps
   route: detailed route call 1 left 0 violations
   route: extracted, worst setup slack at slow -9.5 ps, total negative -27.4 ps
   route: extracted, worst hold slack at fast -11.3 ps, total negative -91.6 ps
   eco: setup repair, worst setup slack at slow 4.9 ps, total negative 0.0 ps
   eco: 0 router violations
   eco: repaired, worst setup slack at slow 6.0 ps, total negative 0.0 ps
   eco: repaired, worst hold slack at slow 15.8 ps, total negative 0.0 ps
   eco: repaired, worst hold slack at fast 8.0 ps, total negative 0.0 ps
   final: 0 markers of the router's checker
   final: 167575 cells, 26577 um2 of cells and taps

Trials
------

Each trial ran the stages that its change touched; the slacks are the flow's own, on the router's
extraction.

=====  ==================================================  ===========  =============  ==========  ===========
trial  change                                              violations   setup SS (ps)  hold FF     result
=====  ==================================================  ===========  =============  ==========  ===========
a      via rows capped, leaves regrouped, ECO hold 8 ps    0            +6.2           +8.0        not used
b      a, with only SE pins moved                          0            -104.7         +4.2        not used
c      b, with a plain setup repair and clean-up routing   0            +0.1           +5.8        not used
d      c, every SE net regrouped by its driver, no second  0            +6.0           +8.0        route-5
       design repair, scan_en released in the ECO
=====  ==================================================  ===========  =============  ==========  ===========

- a. The floorplan check on the final DEF found 8,421 scan flops and 358 clock gates whose SE pins no
  longer traced back to ``scan_en``: the regrouping had moved the inputs of ``scan_en`` buffers that the
  placement's repairs had left on leaf nets, and fed the new leaves from nets downstream of them, which
  closed 20 loops of buffers. The whole sign-off run that had been started on this layout was stopped.
- b. With only SE pins moved, the tree stage passes both checks, but the placement legalized differently
  and the routed layout missed setup by 104.7 ps, on engine 1's CRC terms (``crc_index`` to
  ``u_crc.term``, through LVT full adders). The ECO's routed repair made no setup change at all (its setup
  pass took 0.1 s); a plain ``repair_timing -setup`` on the same extraction found 261 endpoints and closed
  them to +4.9 ps.
- c. The ECO with the plain setup repair first: its routed rounds left 32 router violations, and one more
  router call over the whole design cleared them. On the full extraction with ``scan_en`` released, three
  SE pins were still over the 320 ps slew limit (384 ps at a copied clock gate of the snapshot buffer),
  on nets that the second design repair had split with a buffer left near the old driver, 78 um away;
  five functional pins were over it too (358.6 ps worst), which the ECO's quicker extraction had not
  counted. An ECO that also released ``scan_en`` (not kept) left one pin at 532 ps.
- d. Every net that carries SE pins, whatever drives it, now keeps at most 16 of them within 25 um of its
  driver, the second design repair is gone, and the ECO releases ``scan_en``: the ECO's rounds took the
  pins at or over their limits from 45 to 0.

The spread between a and b, which differ only in which loads the regrouping moved, shows how far the
routed setup slack swings with small changes before the tree: from +6.2 to -104.7 ps.

Checks on the final layout
--------------------------

.. code-block:: text

   clock clk_core slow: 33081 registers, insertion 419.3 to 490.0 ps (mean 450.6), skew 70.7 ps FAIL
   clock clk_mgmt slow: 713 registers, insertion 294.8 to 299.3 ps (mean 297.3), skew 4.6 ps PASS
   final_utilization_pct        61.96% (cells and taps 26577, fill not counted), not judged
   clock_gate_scan_enable       2118 clock gates, 0 with a test enable off scan_en  PASS
   scan_flop_scan_enable        33794 scan flops, 0 with a shift enable off scan_en  PASS
   keepout_wires                0 wire or via shapes on M1 to M8 inside            PASS
   signal_layers                flow M2 to M7, 0 signal nets or pins above M7      PASS
   floorplan check: all targets met
   vt share: 159460 cells, LVT 126973, SLVT 32487, other 0, SLVT 20.4% (at most 32%)
   clk_core +0 ps, clk_mgmt +0 ps: shift: PASS, 67630 bits checked on 16 chains
   clk_core +300 ps, clk_mgmt +0 ps: shift: PASS, 67630 bits checked on 16 chains
   clk_core +0 ps, clk_mgmt +300 ps: shift: PASS, 67630 bits checked on 16 chains

- Clock report: ``scripts/clock_report.tcl`` on the ECO's database, on the router's extraction. Skew is
  70.7 ps against 30 and insertion reaches 490 ps against 350 (route-4, before its ECO: 80.4 ps and
  408 to 488 ps). Three trials of the tree builder's clustering and buffer list, on the placement of trial
  a, moved the insertion by up to 57 ps at the tree stage, but the best of them left 11,279 hold misses
  and 27,652 hold buffers behind it, with the SRAM clocks 190 ps early; none was kept.
- Slew: on the flow's full extraction at SS, with ``scan_en`` held at 0 and with it released, no pin is
  over the 320 ps limit; the worst is 312.9 ps at a functional pin.
- The floorplan and scan check (``make layout_check_final``) meets every target on the final DEF.
- The scan shift simulation (``make shift_sim SHIFT_DEF=build/tongs_cse/final/final.def``) loads and
  unloads every chain of the final netlist in the three clock cases.
- ``make shift_timing`` (section Shift-mode timing of the verification notes): hold at FF passes by 2.5 ps
  with the clock ports aligned and with ``clk_core`` 300 ps late, and misses by 141.3 ps with ``clk_mgmt``
  300 ps late, on ``scan_in[0]``, whose budget counts from a ``clk_core`` register. Setup and the lockup
  latch's paths pass.
- ``signoff run --only drc`` on the final GDS, 146 of the die's 726 windows, 46 minutes:

  .. code-block:: text

     OPEN  drc          3 of 4 items passed, 2760 s
             fail rule/M4.S.2: 52 of 'Min. horizontal spacing between M4 : 40nm' at (52.80, 147.52) ...
             note: 114440 markers lie in 12 rules that stock blocks break too, and are not judged

  M6.W.2 is gone. All 52 M4.S.2 markers lie inside SRAM outlines, 34 in the context SRAMs and 18 in the
  semaphore SRAMs: the kit's abstracts of ``fakeram_256x128`` and ``fakeram7_256x32`` draw their M4 power
  straps from x = 0.048 um, 24 nm from their own signal pins at x = 0 to 0.024 um, against the rule's
  40 nm. The SRAMs are drawn from those abstracts, so any placement of them breaks the rule.

Not checked in this record
--------------------------

- Sign-off's own timing, electrical, power and IR checks on this layout.
- The gate-level runs of the bench and the equivalence of the final netlist; signoff-3 passed both on
  route-4's netlists.
- ``signoff run --only lvs,grid,macros,routing -j 8``, stopped in the routing check after 20 minutes:

  .. code-block:: text

     PASS  grid         7 of 7 items passed, 457 s
     PASS  lvs          7 of 7 items passed, 662 s
     FAIL  macros       15 of 16 items passed, 955 s
             fail pending/*: nothing fails under the pending row tongs_cse:macros: remove the row

  The macros check failed only on its stale pending row, now removed. The routing check had written four
  strips of its tiles: 378 violations of the router's own rules (175 end-of-line keep-out, 45 min
  width, 44 corner spacing, 42 metal spacing, 30 end-of-line spacing) on M1 to M7, where the flow's check
  of the same database finds none. The min-width markers looked at sit on the small RECT patches that the
  router adds beside vias (net ``_026892_`` at (66.68, 99.96) on M5, a 24 by 17 nm patch). Why the two
  checks differ was not found; signoff-3's first strips on route-4 held the same kinds.
- Power, IR drop and the clock check. A partial sign-off run of them was stopped after 45 minutes, since
  the clock check brings in all six timing runs (about 17 minutes each) ahead of power. Two of those
  timing runs had finished, and their reports give sign-off's own figures on this layout: functional
  mode at FF, setup +213.6 ps and hold +3.8 ps (route-4: 0.0 ps); shift mode at TT, hold +10.2 ps; worst
  slew 271 to 274 ps. These are figures from a stopped run, not judged items; the functional mode at SS,
  where route-4 missed, was not reached.
