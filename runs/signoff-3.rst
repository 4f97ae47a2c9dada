signoff-3: the whole sign-off run on route-4, stopped in the timing audit
=========================================================================

We ran ``signoff run signoff/tongs_cse.toml -j 4 --record`` alone on the machine, on the layout of route-4
(the flow of commit 5fac06c), from 18:03 to 20:55. It reported the 22 checks below. It was then in the
timing group's audit of the constraints, in the functional mode at SS. That step wrote its census one
port at a time, 171 ports in its first 26 minutes, and the block has 3,369 ports: at that pace the census
of one mode takes over three hours, and the shift mode has an audit of its own (its script was written). The run was stopped there, so it gave no verdict and no
``runs/signoff.csv``. Not judged: clocks, routing, macros, power, IR drop, the SDC, constrained and
exception checks, goals and the record. The memory limit that ended signoff-2 was not reached (the run's
own process held 13 GB).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 4 s
   PASS  coverage     3 of 3 items passed, 101 s
   PASS  size         2 of 2 items passed, 127 s
   PASS  bench        15 of 15 items passed, 136 s
   PASS  structure    7 of 7 items passed, 179 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 1532 s
   PASS  gatesim      22 of 22 items passed, 2763 s
   PASS  rtl          7 of 7 items passed, 3075 s
   PASS  mutants      2 of 2 items passed, 3166 s
   FAIL  lvs          7 of 8 items passed, 3243 s
           fail pending/*: nothing fails under the pending row tongs_cse:lvs: remove the row
   PASS  placement    4 of 4 items passed, 3271 s
   PASS  crossings    7 of 7 items passed, 5884 s
   OPEN  drc          3 of 5 items passed, 6026 s
           fail rule/M4.S.2: 44 of 'Min. horizontal spacing between M4 : 40nm' at (52.80, 135.66) ...
           fail rule/M6.W.2: 91 of 'Max. vertical width of M6 : 640nm' at (230.90, 77.92) ...
   PASS  grid         7 of 7 items passed, 6922 s
   OPEN  electrical   11 of 13 items passed, 7932 s
           fail slew/func/SS: 19 pins over; worst clone_4_g_engine_1__u_engine_u_cg_mem_wdata_u_icg/SE 0.3777 ns (at most 0.32)
           fail slew/shift/SS: 19 pins over; the same pins
   PASS  parasitics   3 of 3 items passed, 7948 s
   OPEN  slack        35 of 36 items passed, 7959 s
           fail hold/func/SS: -0.002404 ns (at least 0), axi_rdata[380] to u_axi.r_beat_data[380]$_DFF_P_/D; 1 of 72524 endpoints miss
   PASS  corners      11 of 11 items passed, 7961 s

LVS passed every item of its own (the GDS's metal and vias traced to every pin, supplies included) and
failed only on its stale pending row. The gate-level runs, which failed in signoff-2 on two faults of the
bench, all pass on the synthesized and the final netlist.

Timing
------

From the run's timing folders (sign-off's extraction, 5% derates):

=============  ==============  ==============  ===================================================
mode, corner   worst setup     worst hold      note
=============  ==============  ==============  ===================================================
func, SS       +30.1 ps        -2.4 ps         hold: ``axi_rdata[380]`` to ``u_axi.r_beat_data[380]``
func, TT       +128.0 ps       +4.2 ps         met
func, FF       +181.0 ps       0.0 ps          met
shift, SS      +4.62 ns        +4.3 ps         met
shift, TT      +4.69 ns        +4.6 ps         met
shift, FF      +4.73 ns        0.0 ps          met
=============  ==============  ==============  ===================================================

The shift-mode hold misses of signoff-2 (-108 ps, between the two clock trees into scan flop D pins) are
gone: the shift SDC now takes paths into scan flop D pins and clock gate enables as false, with the
floorplan check tracing every SE pin to ``scan_en`` as its proof. The slew misses are the same 19 pins as
in signoff-2, 13 of them SE pins of the ``scan_en`` tree; route-5 regroups those nets.

DRC
---

The DRC ran on 146 of the die's 726 windows. M6.W.2 lies at the M5 to M8 via stacks of the grid, whose
M6 pads were 1.57 um tall; route-5 caps them at seven cut rows (534 nm), and a partial DRC run on route-5
on the same windows finds none. M4.S.2 lies inside the semaphore macros' outline: the kit's abstract of
``fakeram7_256x32`` draws its M4 power straps from x = 0.048 um, 24 nm from its signal pins at x = 0 to
0.024 um on the same rows, against the rule's 40 nm. The SRAMs are black boxes drawn from that abstract,
so every placement of the macro breaks the rule; the flow places nothing there.
