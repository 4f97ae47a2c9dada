Runs
====

One row for each run that decided something. Slacks are setup at the slow corner unless a note says
otherwise. Area is standard cells, without the 12 SRAMs (15,579 um2 by their Liberty).

===========  =============  =========  ========  =========  ===========  ==========  ==========
run          stage reached  WNS (ps)   TNS (ns)  hold (ps)  overflow     DRC         area (um2)
===========  =============  =========  ========  =========  ===========  ==========  ==========
synth-1_     synthesis      -82.6      -8.27     not timed  n/a          n/a         18,368
place-1_     global route   +17.4      0.00      -10.0      6,858 edges  n/a         22,234
cts-1_       clock tree     +27.3      0.00      +2.6 (FF)  n/a          n/a         not taken
route-1_     global route   -92.1      -4.78     +3.3 (FF)  335 edges    n/a         not taken
route-2_     final          -18.1      -0.13     +2.8 (FF)  374 edges    0           26,969
route-3_     final          -228.3     -25.86    -0.2 (FF)  0 edges      56          not taken
signoff-1_   stopped        -717 (FF)  not read  +3.0 (FF)  n/a          unfinished  not taken
route-4_     final          +19.9      0.00      +3.0 (FF)  3,802 edges  0           26,520
signoff-2_   ended early    +30.1      0.00      -2.4 (SS)  n/a          135         not taken
signoff-3_   stopped        +30.1      0.00      -2.4 (SS)  n/a          135         not taken
route-5_     final          +6.0       0.00      +8.0 (FF)  4,174 edges  0           26,577
signoff-4_   stopped        not timed  not read  not timed  n/a          52          not taken
route-6_     final          +6.5       0.00      +7.9 (FF)  4,174 edges  0           26,599
signoff-5_   partial        +15.3      0.00      +3.3 (FF)  n/a          52          not taken
route-7_     stopped        -510.2     -668.26   not timed  5,836 edges  about 280   not taken
route-8      global route   -642.0     not read  not timed  not read     n/a         not taken
route-9      global route   -445.2     not read  not timed  4,435 edges  n/a         not taken
route-10_    final          +12.5      0.00      +8.0 (FF)  3,921 edges  0           26,883
signoff-6_   stopped        not timed  not read  not timed  n/a          not ended   not taken
route-11_    final          +12.7      0.00      +8.0 (FF)  3,921 edges  0           26,896
signoff-7_   ended early    not timed  not read  not timed  n/a          not ended   not taken
route-12_    final          +7.0       0.00      +8.0 (FF)  3,921 edges  0           26,703
route-13     global route   -68.2      -7.45     -61.2 FF   3,921 edges  n/a         not taken
route-14     final          +5.9       0.00      +8.0 (FF)  3,921 edges  0           27,332
route-15     final          +5.5       0.00      +7.9 (FF)  3,921 edges  0           27,382
signoff-8_   partial        +22.5      0.00      +3.5 (FF)  n/a          44          not taken
route-16     final          +6.7       0.00      +7.5 (FF)  3,921 edges  0           27,663
route-17     final          +3.2       0.00      -49.5 FF   3,921 edges  0           not taken
signoff-9_   stopped        +22.5      0.00      +3.5 (FF)  n/a          44          not taken
route-18_    final          +22.7      0.00      +8.0 (FF)  3,921 edges  0           26,787
route-19     final          +7.9       0.00      +8.1 (FF)  3,921 edges  0           27,271
route-20     final          +6.1       0.00      +7.8 (FF)  3,921 edges  0           26,808
route-21     final          +17.0      0.00      +8.1 (FF)  3,921 edges  0           26,816
signoff-10_  ended          +37.8      0.00      +4.2 (FF)  n/a          44          not taken
signoff-11_  partial        not timed  not read  not timed  n/a          n/a         not taken
signoff-12_  partial        not timed  not read  not timed  n/a          n/a         not taken
route-22_    final          +6.0       0.00      +8.0 (FF)  1,641 edges  0           26,635
signoff-13_  cut off        not kept   not kept  -1.7 (FF)  n/a          not ended   not taken
route-23_    final          +6.0       0.00      +8.0 (FF)  1,641 edges  0           26,635
signoff-14_  ended          +16.8      0.00      +2.6 (FF)  n/a          66          not taken
route-24_    final          +6.0       0.00      +8.0 (FF)  1,641 edges  0           26,636
signoff-15_  ended          +16.3      0.00      +3.7 (FF)  n/a          66          not taken
===========  =============  =========  ========  =========  ===========  ==========  ==========

Placement slacks use ideal clocks and placement parasitics, and hold is not repaired before the clock tree.
Overflow counts the gcell edges whose global-route demand exceeds the capacity left by the flow's layer
adjustment, 25% until route-1 and then 25% on M2 to M4 and 15% on M5 to M7. From the clock tree to route-2,
slacks leave out the paths of a flow-only exception file that the functional SDC has since replaced, by
holding ``scan_en`` low by case analysis and timing chain 0's input on ``clk_mgmt``; route-1 and cts-1 are on global routes and on
placement parasitics, route-2 to route-4 on the router's extraction, route-4 after its ECO stage.
signoff-2 gives sign-off's own figures on the layout of route-4, and its DRC count is that of the two
rules that stock blocks do not break, on 146 of the die's 726 windows.
signoff-3 is the whole run on route-4, stopped in the timing audit after 22 checks; its DRC count is the
same two rules on the same windows. route-5 is rebuilt by the committed scripts; its DRC figure is that
of the flow's router checker, as is route-6's. signoff-4 and signoff-5 are partial runs of every check but
the four that read the constraint audit, on route-5 (stopped in timing) and route-6; their DRC count is
M4.S.2 alone, on the same 146 windows.
route-7 to route-9 are trials of the power-grid mesh, all recorded in route-7; route-7's DRC figure is
the router's count when it was stopped. route-10 and route-11 carry the mesh; their DRC figure is the
router checker's. signoff-6 ran the layout checks on route-10 and was stopped after the IR drop, and
signoff-7, on route-11, was ended by a replacement of the machine before any timing check had a result.
route-12 takes out the scan_en buffers that the clock-tree stage left without a load. route-13 to
route-15 are trials of the clock tree on route-12's placement, all recorded in cts-2_ with the stage-only
trials before them; route-13's hold figure is the global route's. signoff-8 is a partial run of every
check but the four that read the constraint audit, on route-12; its DRC count is M4.S.2 alone, on the same 146 windows.
route-16 and route-17 are trials of a balance of the routed tree at its leaves, on route-15's tree and
placement, recorded in cts-3_.
signoff-9 is the whole run on route-12 rebuilt, stopped in the shift mode's constraint audit; its slacks
are those of its timing reports, equal to signoff-8's, and its DRC count is M4.S.2 alone, on the same
146 windows.
route-18 fills the rows with decoupling cells, which makes the routed database a third smaller.
route-19 to route-21 are trials of the tree on route-18's placement, recorded in cts-4_.
signoff-10 is the first whole run that ended, on route-18; its slacks are sign-off's, and its DRC count is
M4.S.2 alone, on the same 146 windows.
signoff-11 ran the four checks that read the constraint audit on route-18, at patience 4; all passed.
signoff-12 ran power and IR drop alone on route-18, over the overlapped swap of the workload run.
route-22 is the layout of the RTL's second change after the freeze, with ``scan_en`` timed in the shift
mode. From route-22 the overflow is that of placement's global route, against the same adjusted capacity.
signoff-13, the whole run on route-22, ended with the session before the constraint audit; its hold figure
is the one shift-mode miss that its slack check printed, and its other figures were lost with the machine.
route-23 is route-22 with ``scan_en`` held 10 ps earlier in the routed ECO, built again on a new machine.
signoff-14 is the whole run on route-23, the first in which every check but drc passed; its slacks are
sign-off's, and its DRC count is M4.S.2 alone, on 146 of the die's 726 windows. It wrote runs/signoff.csv.
route-24 is route-23 with the shift hold ECO after the routed ECO; its slack and hold columns are the routed
ECO's, which the new stage leaves as they were, on the router's extraction.
signoff-15 is the whole run on route-24; its slacks are sign-off's, and its DRC count is M4.S.2 alone, on
146 of the die's 726 windows. It wrote runs/signoff.csv.

.. _synth-1: synth-1.rst
.. _place-1: place-1.rst
.. _route-1: route-1.rst
.. _cts-1: cts-1.rst
.. _route-2: route-2.rst
.. _route-3: route-3.rst
.. _signoff-1: signoff-1.rst
.. _route-4: route-4.rst
.. _signoff-2: signoff-2.rst
.. _signoff-3: signoff-3.rst
.. _route-5: route-5.rst
.. _signoff-4: signoff-4.rst
.. _route-6: route-6.rst
.. _signoff-5: signoff-5.rst
.. _route-7: route-7.rst
.. _route-10: route-10.rst
.. _signoff-6: signoff-6.rst
.. _route-11: route-11.rst
.. _signoff-7: signoff-7.rst
.. _route-12: route-12.rst
.. _signoff-8: signoff-8.rst
.. _signoff-9: signoff-9.rst
.. _cts-2: cts-2.rst
.. _cts-3: cts-3.rst
.. _route-18: route-18.rst
.. _cts-4: cts-4.rst
.. _signoff-10: signoff-10.rst
.. _signoff-11: signoff-11.rst
.. _signoff-12: signoff-12.rst
.. _route-22: route-22.rst
.. _signoff-13: signoff-13.rst
.. _route-23: route-23.rst
.. _signoff-14: signoff-14.rst
.. _route-24: route-24.rst
.. _signoff-15: signoff-15.rst
