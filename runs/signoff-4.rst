signoff-4: a partial sign-off run on route-5, and the time of the constraint audit
=================================================================================

We ran ``signoff run signoff/tongs_cse.toml --only`` with every check but the four that read the timing
audit of the constraints (sdc, constrained, exceptions and clocks), on the layout of route-5 (commit
61ee7e4). It reported the checks below in 41 minutes and was then stopped in timing, because the clock
report had found clock-pin slew over sign-off's limit on three leaf nets and route-6 was built to mend
them. Not reached: corners, parasitics, slack, electrical, macros, routing, power, IR drop and goals.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        15 of 15 items passed, 42 s
   PASS  coverage     3 of 3 items passed, 50 s
   PASS  size         2 of 2 items passed, 113 s
   PASS  structure    7 of 7 items passed, 202 s
   PASS  mutants      2 of 2 items passed, 308 s
   PASS  equiv        6 of 6 items passed, 564 s
   PASS  gatesim      22 of 22 items passed, 1034 s
   PASS  lvs          7 of 7 items passed, 2054 s
   PASS  placement    4 of 4 items passed, 2341 s
   OPEN  drc          3 of 4 items passed, 2348 s
           fail rule/M4.S.2: 52 of 'Min. horizontal spacing between M4 : 40nm' at (52.80, 147.52) in tongs_cse ...
   PASS  rtl          7 of 7 items passed, 2353 s
   PASS  grid         7 of 7 items passed, 2458 s

M6.W.2 is gone from the DRC, as the earlier partial run showed. The 52 M4.S.2 markers all lie inside the
context and semaphore SRAMs, whose abstracts draw M4 power straps 24 nm from their own signal pins.

Clock-pin slew and port registers
---------------------------------

``make clock_report_final`` now measures what the clocks check holds, since that check cannot be reached
in a session (below). On route-5 the registers on port paths lay within 31.3 ps of the mean arrival of
``clk_core`` (bar 50 ps) and 2.4 ps of ``clk_mgmt``'s (bar 125 ps) at SS, TT and FF. Clock-pin slew at TT
was 89.2 ps at ``u_sem.ram_wdata_even[7]``, and 18 pins were over the 60 ps limit, on three leaf nets whose
buffers lay 30 to 60 um from some of their registers. Those registers were placed there before the tree,
so the tree builder's clusters, made with its M5 wire estimate, reached them. With the bar lowered to
20 ps (``CLOCK_PORT_SHARE=0.02 CLOCK_PORT_LEAST=20``) the same report fails on route-5, with 62 of 3,687
port registers of ``clk_core`` over it at SS.

Time of the constraint audit
----------------------------

The audit of each mode traces the paths from every input port, one port at a time, before and after the
path exceptions. ``make port_search_time`` ran such searches alone on route-5's SS extraction from this
run (one thread, as the audit runs):

=========================  =============
search                     time
=========================  =============
full timing update         216.6 s
from ``axi_rdata[0]``      4.70 s
from ``axi_rdata[1]``      4.69 s
from ``snp_rd_rsp_data[0]`` 5.21 s
from ``axi_rvalid``        4.19 s
from ``drn_issue_ack``     4.05 s
to ``axi_araddr[0]``       0.03 s
to ``axi_wdata[0]``        0.00 s
=========================  =============

A search from an input costs 4 to 5 s whatever the port, which is a walk of the whole timing graph; one to
an output costs nothing. The block has 1,904 inputs, so the census takes about 1,904 x 2 x 4.5 s = 4.8 hours
for each mode, and signoff-3 spent 2 h 52 min on the other checks. A whole run therefore needs well over a
session's eight hours. The early run groups the bits of each
bus and passes sdc, constrained and exceptions in CI.
