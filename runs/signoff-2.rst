signoff-2: the whole sign-off run on route-4
============================================

We ran ``make signoff`` on the layout of route-4, which runs ``signoff run signoff/tongs_cse.toml -j 4``
and then the project's own scripts. The timing runs took about 17 minutes for each mode and corner, one at a
time, so DRC and the layout checks were started beside it as partial runs with their own output folders.
After 134 minutes, with the slack check reported, the machine's memory ran out and the kernel ended the
whole run (its own process held 22 GB, with two partial runs and a layout run beside it). It gave no
verdict, and clocks, routing, macros, LVS, power, IR drop, goals and the run record were not judged. The
DRC partial run had finished. Whole runs must not share the machine with other sign-off runs.

What the whole run reported:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        15 of 15 items passed, 67 s
   PASS  coverage     3 of 3 items passed, 89 s
   PASS  size         2 of 2 items passed, 103 s
   PASS  structure    7 of 7 items passed, 144 s
   PASS  equiv        6 of 6 items passed, 592 s
   OPEN  gatesim      0 of 22 items passed, 1530 s
   PASS  mutants      2 of 2 items passed, 1638 s
   PASS  placement    4 of 4 items passed, 2119 s
   FAIL  grid         7 of 8 items passed, 2429 s
           fail pending/*: nothing fails under the pending row tongs_cse:grid: remove the row
   PASS  rtl          7 of 7 items passed, 2553 s
           note: not a full proof: 160 of 105304 compare points rest on 20000 random cycles
   PASS  crossings    7 of 7 items passed, 4280 s
   OPEN  electrical   11 of 13 items passed, 7992 s
           fail slew/func/SS: 19 pins over; worst clone_4_g_engine_1__u_engine_u_cg_mem_wdata_u_icg/SE 0.3777 ns (at most 0.32)
           fail slew/shift/SS: 19 pins over; worst clone_4_g_engine_1__u_engine_u_cg_mem_wdata_u_icg/SE 0.3777 ns (at most 0.32)
   FAIL  parasitics   3 of 4 items passed, 8001 s
           fail pending/*: nothing fails under the pending row tongs_cse:parasitics: remove the row
   FAIL  corners      11 of 12 items passed, 8035 s
           fail pending/*: nothing fails under the pending row tongs_cse:corners: remove the row
   OPEN  slack        32 of 36 items passed, 8036 s
           fail hold/func/SS: -0.002404 ns, axi_rdata[380] to u_axi.r_beat_data[380]$_DFF_P_/D; 1 of 72524 endpoints miss
           fail hold/shift/SS: -0.10833 ns, u_rsp_fifo.read_gray[1]$_DFFE_PP_/QN to u_rsp_fifo.u_read_sync.first_stage[1]$_DFF_P_/D; 171 of 72545 endpoints miss
           fail hold/shift/TT: -0.080963 ns, the same path; 168 of 72545 endpoints miss
           fail hold/shift/FF: -0.064894 ns, u_cmd_fifo.published_gray[2]$_DFFE_PP_/QN to u_cmd_fifo.u_write_sync.first_stage[2]$_DFF_P_/D; 168 endpoints miss

Grid, parasitics and corners passed every item of their own and failed only on stale pending rows, which
are gone.

Gate-level runs
---------------

Every gate-level run failed, on the synthesized and on the final netlist, for two faults of the bench. The
gate-level runs start each flop and memory bit at random or at one, where the RTL runs start at zero.

- At power-on the link partner took status flits from ``mgmt_tx`` during the first reset, before the port
  had closed. The interface note leaves the outputs unknown until then.
- ``check_all_rows`` read context table rows past a slot's range list, which were never written and hold
  unspecified contents since power-on.

With both fixed in the bench, a partial run gave:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 39 s
   FAIL  gatesim      22 of 23 items passed, 960 s
           fail pending/*: nothing fails under the pending row tongs_cse:gatesim: remove the row

Timing
------

From the whole run's timing folders (extracted by sign-off, 5% derates):

========================  ==============  ===================================================================
check                     worst slack     path
========================  ==============  ===================================================================
func setup, SS            +30.1 ps        met
func hold, SS             -2.4 ps         ``axi_rdata[380]`` to ``u_axi.r_beat_data[380]``
func hold, FF             0.0 ps          met, ``side_word`` of engine 1 to ``side_word`` of engine 2
func max slew, SS         -57.7 ps        19 pins over 320 ps, 13 of them clock gates' SE pins on ``scan_en``
func max slew, FF         met
shift setup, SS           +4.62 ns        met
shift hold, SS            -108.3 ps       Gray pointers to the first stages of their synchronizers
shift hold, TT            -81.0 ps        the same paths
========================  ==============  ===================================================================

The shift-mode misses are functional paths between the two clock trees, which the one shift clock makes
paths of one clock. They end at D pins, and in shift every scan flop captures SI. The shift SDC now takes
paths that end at scan flops' D pins and at clock gates' enables as false in shift mode, with the floorplan
check tracing every SE pin to ``scan_en`` as its proof. That SDC was committed after this run.

The hold miss at SS is 6 ps from the flow's own figure (+3.8 ps after the ECO), on an input path. The
slew misses lie mostly on the ``scan_en`` tree, which the functional SDC holds at 0, so the flow's timer
carries no slew there and its repair never saw them. One trial ECO, with a hold margin of 8 ps and with
``scan_en`` released from its case analysis in the ECO session alone, reached +10.7 ps of hold at SS and
+8.0 ps at FF on the flow's extraction, but left one net at 602 ps of slew. It is not in the committed
flow.

DRC
---

``signoff run --only drc -j 8`` on the same GDS, 35 minutes:

.. code-block:: text

   OPEN  drc          3 of 5 items passed, 2096 s
           fail rule/M4.S.2: 44 of 'Min. horizontal spacing between M4 : 40nm' at (52.80, 135.66) and 43 more
           fail rule/M6.W.2: 91 of 'Max. vertical width of M6 : 640nm' at (230.90, 77.92), (236.30, 77.92) and 89 more
           note: the deck ran on 146 of the die's 726 windows; --seed draws others
           note: 119698 markers lie in 12 rules that stock blocks break too, and are not judged

The 38,000 markers that signoff-1 saw in its first windows (V5.M6.AUX.2, M4.S.5 and the like) are all
in rules that stock blocks break too, which the check does not judge. Two rules are left:

- M6.W.2 lies where an M6 strap pair of the grid runs under an M8 strap, so that the M6 pads of the
  M5 to M8 via stacks merge with the strap into a shape taller than 640 nm. M6 straps at a pitch of
  11.25 um, a quarter of the bump pitch, placed in the gaps between the M8 straps, would never meet them.
- M4.S.2 lies at the east pin edge of the semaphore macros, where the router's M4 wires end beside the
  macros' pins. It was not looked at further.

Neither fix was tried in this session.

What follows
------------

- A trial of the flow released ``scan_en`` from its case analysis for the design repair after the clock
  tree, which buffered 70 nets with 23 slew misses, and raised the ECO's hold margin to 8 ps. Its
  placement and tree met timing (+30.0 ps at SS), but setup repair on global routes went from -471.9 to
  -634.3 ps and detailed routing stood at 122 violations when the trial was stopped to land the work. It
  is not in the committed flow.
- The M6 strap pitch of 11.25 um for M6.W.2, the semaphore macros' pin edge for M4.S.2, and a whole run
  alone on the machine for the checks that signoff-2 did not reach.
