route-18: decoupling cells as fill
==================================

Route-18 is route-12 with one change in the fill (flow/settings.tcl, commit 2616c0e). The flow filled the
rows after detailed routing with the two plain filler cells alone, one and two sites wide. It now lays
decoupling cells first, from DECAPx10 (22 sites) down to DECAPx1, and the plain fillers only in the gaps
of one or two sites that are left. The rows are as full as before, the rails gain decoupling
capacitance, and the fill takes far fewer cells.

Fewer cells make a smaller routed database, which counts for sign-off. Its whole run on route-12
(runs/signoff-9.rst) ran the sessions that read the routed database one at a time: after the timing
sessions, only the constraint audit of the functional mode ran, for two hours, while the IR session of
VSS, a routing tile and the shift mode's audit waited for it, though cores were free. The sign-off
command estimates the memory of each such session from the size of the database and starts one only
while the estimates fit the machine. At 418 MB that left room for one session, at 294 MB it leaves room
for three.

.. code-block:: text

   route: extracted, worst setup slack at slow 7.1 ps, total negative 0.0 ps
   clock leaves: 2 registers moved to other leaf nets, 164 buffers added
   eco: 0 router violations
   eco: 0 antenna violations
   eco: repaired, worst setup slack at slow 22.7 ps, total negative 0.0 ps
   eco: repaired, worst hold slack at slow 10.1 ps, total negative 0.0 ps
   eco: repaired, worst hold slack at fast 8.0 ps, total negative 0.0 ps
   final: 0 markers of the router's checker
   final: 171260 cells, 26787 um2 of cells and taps

The stages up to detailed routing print the same slacks as route-12's. The routed ECO takes the fill
out before it starts, and still its repairs came out differently: it added 164 clock-leaf buffers where
route-12's added 160, and 3,140 cells stand elsewhere than on route-12. We have not traced why.

===========================================  ============  ============
figure                                       route-12      route-18
===========================================  ============  ============
fill cells                                   863,690       191,385
routed database read by sign-off             418 MB        294 MB
routed DEF                                   330 MB        274 MB
cells, fill and taps left out                170,259       171,260
setup at SS after the ECO (flow's own)       +7.0 ps       +22.7 ps
hold at SS, at FF after the ECO              +10.3, +8.0   +10.1, +8.0
router violations                            0             0
clk_core insertion at SS                     413.6-494.6   413.6-513.2
clk_core skew at SS                          81.0 ps       99.7 ps
clk_mgmt insertion at SS                     360.3-367.1   360.4-367.1
clock-pin slew at TT, worst                  58.3 ps       58.3 ps
port registers' offset from the mean, SS     42.3 ps       41.5 ps
SLVT share of cells                          19.6%         19.5%
===========================================  ============  ============

The clock figures are ``make clock_report_final``, the SLVT share is scripts/vt_share.tcl, and
``make layout_check_final`` passed every target on route-18 as it did on route-12.

Where the skew comes from
-------------------------

The skew of ``clk_core`` grew from 81.0 to 99.7 ps with the ECO's new repairs, so we read where it comes
from on route-18. We took the arrival at SS of every register clock pin once on the clock-tree stage's
database (placement parasitics) and once on the final database (the router's extraction), and averaged
them over tiles of 30 um:

- On placement parasitics the tree is balanced. The registers between the 5th and the 95th percentile
  arrive within 10.5 ps (430.6 to 441.1 ps), and no tile's mean is more than 8 ps from 435 ps.
- Routed, the same registers spread over 47.8 ps (423.9 to 471.7 ps). The west third of the die comes 5
  to 14 ps earlier than its estimate, and the east half round the keep-out 15 to 33 ps later.
- The tree of ``clk_core`` has 15 levels of buffers. In the west it reaches its registers through many
  levels of short nets, each of which is routed 1 to 4 ps faster than its estimate. In the east it reaches
  them through fewer levels with long nets round the keep-out, where a net is routed 1.3 to 1.6 times as
  long as the span of its pins, and one stage there takes up to 21.8 ps more than estimated
  (``clknet_leaf_1_clk_core``, six gates 95 um apart, 153 um of wire).

So the routed skew is mostly a west-to-east slope that the tree builder cannot see from its estimate,
and only in part the gated tail that runs/cts-3.rst describes.

Not checked
-----------

- The kit gives the decoupling cells no Liberty view, so their capacitance and leakage are in no
  figure of ours or of sign-off's.
