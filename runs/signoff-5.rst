signoff-5: every check but the audit's, on route-6
==================================================

We ran ``signoff run signoff/tongs_cse.toml --only`` with every check except sdc, constrained, exceptions
and clocks, which read the constraint audit that no session can finish (run signoff-4), on the layout of
route-6 (flow of commit 7f7e5fd), from 23:56 to 03:22. The shift SDC changed during the run (commit
ab15b8c, ``scan_in[0]`` counted from chain 0's first flop): the shift mode's FF session had already read
the old file, and its SS and TT sessions read the new one. The run had the machine to itself apart from
the shift-timing and clock-report runs of route-6.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        15 of 15 items passed, 35 s
   PASS  coverage     3 of 3 items passed, 44 s
   PASS  size         2 of 2 items passed, 106 s
   PASS  structure    7 of 7 items passed, 207 s
   PASS  mutants      2 of 2 items passed, 298 s
   PASS  placement    4 of 4 items passed, 417 s
   PASS  equiv        6 of 6 items passed, 535 s
   PASS  gatesim      22 of 22 items passed, 986 s
   PASS  rtl          7 of 7 items passed, 1836 s
   PASS  crossings    7 of 7 items passed, 2799 s
   PASS  lvs          7 of 7 items passed, 4056 s
   OPEN  drc          3 of 4 items passed, 4190 s
           fail rule/M4.S.2: 52 of 'Min. horizontal spacing between M4 : 40nm' at (52.80, 147.52) in tongs_cse ...
   FAIL  electrical   13 of 14 items passed, 9341 s
           fail pending/*: nothing fails under the pending row tongs_cse:electrical: remove the row
   PASS  parasitics   3 of 3 items passed, 9359 s
   FAIL  slack        36 of 37 items passed, 9369 s
           fail pending/*: nothing fails under the pending row tongs_cse:slack: remove the row
   PASS  corners      11 of 11 items passed, 9369 s
   FAIL  power        4 of 5 items passed, 10293 s
           fail pending/*: nothing fails under the pending row tongs_cse:power: remove the row
   PASS  grid         7 of 7 items passed, 10451 s
   OPEN  ir           0 of 2 items passed, 11329 s
           fail drop/VDD: 26.774 % (at most 2.4), 187 mV at output23335 (187.461, 2.43)
           fail drop/VSS: 11.602 % (at most 2.4), 81.2 mV at u_sem.u_ram1.u_mem (48.673, 172.848)
   PASS  macros       15 of 15 items passed, 11900 s
   FAIL  routing      6 of 7 items passed, 12386 s
           fail pending/*: nothing fails under the pending row tongs_cse:routing: remove the row
   FAIL  goals        2 of 3 items passed, 0 s
           fail pending/*: nothing fails under the pending row tongs_cse:goals: remove the row
   figures: bench_swap_cycles=1052 synth_cells=1.0922e+05 die_area_um2=71573 core_area_um2=69233 cell_area_um2=26362
            wire_length_um=2.4306e+06 power_mw=129.66 period_ns=1 setup_slack_ns=0.015283 hold_slack_ns=0.003297
   SIGNOFF FAIL tongs_cse (not signed off): 17 passed; failed: routing, power, slack, electrical, goals; open: ir, drc;
            not applicable: frozen, antenna, rebuilt, levels, faults; not run: clocks, sdc, constrained, exceptions, record

Every check passed its own items except DRC (the 52 M4.S.2 markers inside the SRAM abstracts, as on
route-5) and IR drop. The items that failed in slack, electrical, power, routing and goals are their
pending rows: nothing under them fails on route-6, and the rows are gone. The goals met are the swap
figure (1,052 cycles against 1,100) and the die area.

Timing
------

From the run's timing folders (sign-off's extraction, 5% derates):

=============  ==============  ==============
mode, corner   worst setup     worst hold
=============  ==============  ==============
func, SS       +15.3 ps        +9.8 ps
func, TT       +153.7 ps       +10.2 ps
func, FF       +214.3 ps       +3.3 ps
shift, SS      +4.62 ns        +9.8 ps
shift, FF      +4.72 ns        +3.3 ps
=============  ==============  ==============

The worst slew is 288.1 ps at SS against 320 ps, and no capacitance limit is broken. Route-4's hold miss at
SS (-2.4 ps) and its 19 slew misses are gone.

Power and IR drop
-----------------

The power check passed its own items on the swap workload at 1 GHz: 129.7 mW at TT, of which 70.7 mW is the 12 SRAMs (Liberty's
figures and the stated 3 mW each), 15.8 mW the clock network and 2.2 mW leakage, all pins annotated. The IR check,
with each rail fed only at its bump points (26 for VDD, 28 for VSS), fails both rails by far:

.. code-block:: text

   fail drop/VDD: 26.774 % (at most 2.4), 187 mV at output23335 (187.461, 2.43)
   fail drop/VSS: 11.602 % (at most 2.4), 81.2 mV at u_sem.u_ram1.u_mem (48.673, 172.848)

The worst drop in each of 16 x 9 tiles of the die, in mV, north at the top, from the run's voltage files:

.. code-block:: text

   VDD                                                                     VSS
    40  42  46  48  52  56  60  60  61  62  62  56  52  44  37  33          44  48  60  57  59  56  55  55  54  53  51  49  45  39  34  32
    33  34  44  40  41  42  40  41  41  41  40  40  39  33  27  24          53  53  81  73  70  67  67  66  65  66  62  56  52  47  42  39
    40  41  43  39  39  39  40  39  39  41  40  39  41  40  38  38          57  53  72  70  67  67  67  64  62  61  58  55  51  47  42  38
    38  37  41  36  35  35  35  35   -  41  37  39  41  40  43  38          44  43  62  52  43  44  44  43   -  37  38  42  42  38  31  28
    40  40  41  40  42  42  42  42   -   -  40  41  42  42   -  40          39  40  49  49  40  40  40  40   -   -  31  31  30  29   -  28
    37  37  43  42  49  51  51  51   -  44  55  56  56  54  41  42          23  22  26  24  27  29  28  27   -  27  23  21  20  22  27  25
    49  49  74  86  97 103 107 109 111 113 114 115 114 112 108 102          15  20  24  25  26  27  27  26  27  28  25  20  20  23  24  23
    66  65  98 118 134 147 156 163 164 165 164 162 160 157 155 150          16  16  23  27  29  32  34  36  36  33  31  30  28  26  23  19
    89  98 113 132 151 169 178 183 187 187 184 179 180 177 171 165          26  28  33  42  52  60  62  62  63  61  56  49  49  46  40  34

Two things show. Nowhere does either rail drop less than about 25 mV, 3.5%, even in the tiles that hold
bumps, so the path from the M9 feed points down to the rails costs more than the whole budget of 16.8 mV.
And the south third of VDD and the north half of VSS drop far more, although the bump rows at y = 44 and
131 um carry VDD: those feed points do not seem to lower the drop around them. The grid's via stacks,
capped at seven cut rows since route-5, and the feed points that ``scripts/bump_sources.tcl`` derives are
the first suspects. The plan's budget of 8 mV for M8 and M9, 5 mV for M5 to M7 and 3.8 mV for the rails was
never checked against a run until now. This is the largest open item of the block.

Routing
-------

The routing check passed: no open, short or net above M7, and no violation of the router's rules. Its first
pass, with 17 um tiles, wrote 584 markers over seven strips, of the same kinds that signoff-3 and the
stopped run on route-5 had shown (end-of-line keep-out, corner and metal spacing, min width, most on the
router's small patches beside vias). The second pass, with 21.3 um tiles, wrote 316, none of them of the
same kind at the same place as a marker of the first, and the check keeps only markers that show at every
tile size, since a tile's edge can part a via from its wire. So the markers of the earlier partial runs were of that kind, and the difference from the flow's
own check is explained.
