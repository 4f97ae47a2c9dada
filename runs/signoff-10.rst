signoff-10: the whole run on route-18 ends, with the constraint audit timed out
===============================================================================

We ran ``signoff run signoff/tongs_cse.toml -j 6 --record`` whole on route-18 (runs/route-18.rst), from a
clone of commit 2616c0e with the layout that ``make final`` had built from it, from 19:13 to 21:51 on
2026-12-21. It is the first whole run that ended with a verdict. The trials of runs/cts-4.rst and the
mutant proofs of doc/verification.rst ran on the same machine beside it.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        15 of 15 items passed, 30 s
   PASS  coverage     3 of 3 items passed, 39 s
   PASS  size         2 of 2 items passed, 65 s
   PASS  placement    4 of 4 items passed, 123 s
   PASS  structure    7 of 7 items passed, 139 s
   PASS  grid         7 of 7 items passed, 164 s
   PASS  crossings    7 of 7 items passed, 381 s
   PASS  equiv        6 of 6 items passed, 691 s
   PASS  macros       15 of 15 items passed, 1334 s
   PASS  rtl          7 of 7 items passed, 1510 s
   PASS  power        4 of 4 items passed, 1997 s
   PASS  lvs          7 of 7 items passed, 2112 s
   PASS  electrical   13 of 13 items passed, 2118 s
   PASS  parasitics   3 of 3 items passed, 2128 s
   PASS  slack        36 of 36 items passed, 2137 s
   PASS  corners      11 of 11 items passed, 2137 s
   PASS  gatesim      22 of 22 items passed, 2366 s
   PASS  ir           2 of 2 items passed, 2512 s
   PASS  routing      6 of 6 items passed, 4674 s
   PASS  mutants      2 of 2 items passed, 4700 s
   OPEN  drc          3 of 4 items passed, 4703 s
   ERROR sdc          0 of 1 items passed, 9442 s
           error run: openroad had not finished after 120 minutes (patience = 3 triples every time-out); see .../timing/func/SS/audit.log
   ERROR exceptions   0 of 1 items passed, 9442 s
   ERROR constrained  0 of 1 items passed, 9442 s
   OPEN  clocks       0 of 1 items passed, 9442 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       10 figures were written to runs/signoff.csv, not compared; nothing fails under the pending row tongs_cse:record in signoff 1.6d: remove the row if its fault is mended
   figures: bench_swap_cycles=1052 synth_cells=1.0922e+05 die_area_um2=71573 core_area_um2=69233 cell_area_um2=26551 wire_length_um=2.4321e+06 power_mw=128.22 period_ns=1 setup_slack_ns=0.037754 hold_slack_ns=0.004152
   SIGNOFF FAIL tongs_cse (not signed off): 23 passed; failed: sdc, constrained, exceptions; open: drc, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The checks that were not applicable are left out above. Every check that reads the layout had a result,
and routing, macros and goals had their first in a whole run. drc is open on the same 44 M4.S.2 markers
inside two SRAM abstracts as in signoff-8 (row ``tongs_cse:drc``); the rules that stock blocks break too
now hold 131,893 markers, 200 more than on route-12, with the decoupling cells.

Why it ended this time
----------------------

On route-12 the command ran the sessions that read the routed database one at a time, because it
starts one only while its memory estimate, taken from the size of the database, fits the machine.
Route-18's database is 294 MB where route-12's was 418 MB, and three sessions now ran side by side. The
timing sessions of both modes were done 35 minutes in, where they took 2 hours 10 minutes on route-12,
and the two modes' constraint audits then ran together, from 19:48 and 19:50.

============================  ==================  ==================
constraint audit at SS        func                shift
============================  ==================  ==================
ports before the exceptions   3,314 by 21:07      3,312 by 21:07
ports after the exceptions    2,205 by 21:50      1,426 by 21:25
end                           stopped at 21:50    ended at 21:25
============================  ==================  ==================

Why sdc, constrained, exceptions and clocks have no result
----------------------------------------------------------

The functional mode's audit was stopped after 120 minutes, the time-out that ``patience = 2`` gives it,
while it was still tracing ports after the exceptions. The four checks that read the audit then had no
result. The same limit ended the functional audit of signoff-9, which ran from 15:49 to 17:49: that was
the time-out too, not the audit's end, as runs/signoff-9.rst took it. The configuration now sets
``patience = 4`` (commit d89950a), which allows the audit four hours.

Figures
-------

============================================  ==========================================================
figure                                        signoff-10 on route-18
============================================  ==========================================================
setup at SS, functional mode                  +37.8 ps (engine 3's aligner position to its image chunk)
hold at FF, both modes                        +4.2 ps
hold at SS, functional mode                   +7.3 ps (``axi_rdata[380]`` to its beat register)
setup at SS, shift mode                       +4,648.3 ps
worst slew at SS                              293.5 ps (limit 320 ps)
static IR drop at the swap workload           1.66% on VDD, 1.41% on VSS (limit 2.4%)
power at the swap workload, TT                128.2 mW
swap of 64 KB out and 64 KB in                1,052 cycles (goal at most 1,100)
router violations, opens, shorts              0, 0, 0
cells placed, area of cells and taps          163,145, 26,551 um2
============================================  ==========================================================

The run wrote runs/signoff.csv (``--record``), which is committed as it came.

Not checked
-----------

- sdc, constrained, exceptions and clocks, for the reason above. ``make clock_report_final`` stands in for
  the clocks check: on route-18 the worst clock-pin slew at TT is 58.3 ps (limit 60 ps), and the
  registers on port paths lie within 41.5 ps of the mean arrival of ``clk_core`` (bar 50 ps) and 3.8 ps of
  ``clk_mgmt``'s (bar 125 ps).
- The whole run has not been repeated with ``patience = 4``. The four checks that had no result passed at
  ``patience = 4`` in the partial run signoff-11 (runs/signoff-11.rst).
