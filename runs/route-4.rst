route-4: a routed layout that meets setup and hold on the flow's own extraction
===============================================================================

The run starts from the RTL with four copies of the aligner's half select (section RTL freeze of the
plan), which synthesizes to 109,236 cells. Placement meets setup at SS by 52.3 ps on ideal clocks and the
clock tree stage by 21.0 ps, with hold at FF met by 5.1 ps on the placement estimate. Five changes to
the layout scripts came out of the trials below, and the final layout is rebuilt by ``make final``
from the committed scripts.

.. code-block:: text

   route: 3152 gcell edges over capacity
   route: repaired, worst setup slack at slow -129.5 ps, total negative -23872.6 ps
   route: detailed route call 1 left 0 violations
   route: extracted, worst setup slack at slow 19.9 ps, total negative 0.0 ps
   route: extracted, worst hold slack at fast -21.5 ps, total negative -338.8 ps
   eco: 0 router violations
   eco: repaired, worst setup slack at slow 19.9 ps, total negative 0.0 ps
   eco: repaired, worst hold slack at slow 3.8 ps, total negative 0.0 ps
   eco: repaired, worst hold slack at fast 3.0 ps, total negative 0.0 ps
   final: 0 markers of the router's checker
   final: 167216 cells, 26520 um2 of cells and taps

Trials
------

Each trial ran the clock tree and route stages on the same placement, except the last two, which also
had the new power grid. Slacks are the flow's own, on the router's extraction.

=====  ==============================================  ===========  =============  ===========  ==========
trial  change                                          violations   setup SS (ps)  hold FF      result
=====  ==============================================  ===========  =============  ===========  ==========
a      hold repair before setup repair, global routes  n/a          n/a            n/a          stopped
b      setup repair only on global routes              260          not reached    not reached  stopped
c      no repair on global routes                      77           -467.0         -169.6       not used
d      tree cut every 60 um, tree on M5 to M7          n/a          n/a            n/a          stopped
e      tree cut every 60 um, tree on M4 to M7          41           -684.9         -66.6        not used
f      e with the M5 straps clear of the pin edges     0            -104.5         -21.7        not used
g      f with setup repair on global routes            0            +19.9          -21.5        route-4
=====  ==============================================  ===========  =============  ===========  ==========

- a. On global routes the clock trunks read far slower than on the placement estimate, up to 430 ps on
  one trunk net at FF. Hold repair took that for 21,746 misses and added 25,882, 3,712 and 1,601 hold
  buffers, after which global routing stopped with congestion too high (GRT-0232).
- b. Setup repair resized 31,704 cells and left 0 overflow, but detailed routing stalled at about 260
  violations after 15 iterations, 190 of them M6 shorts.
- c. Detailed routing stopped at 77 violations, all within 2.3 um of engine 2's pin edge. The extracted
  clock tree of ``clk_core`` had 330 to 549 ps of insertion (219 ps of skew). Its root net ran 563 um
  for a 336 um bounding box and put 225 ps between two of its loads at FF.
- d. With the tree's nets cut every 60 um and kept on M5 to M7, global routing failed: 5,105 nets must
  cross the line of engine 1's west edge, against 5,030 tracks there once M4 is closed to the tree
  (GRT-1285).
- e. Back on M4 to M7, hold at FF improved from -169.6 to -66.6 ps. Routing still stopped at engine 2's
  pin edge, and setup missed by 685 ps on the aligner selects (``desc_consume[0]`` and ``save_mode`` to
  ``side_word``).
- f. The power grid's M5 strap pairs had stood 1.8 um inside engine 2's macro and across engine 1's pin
  edge. With the M5 offset chosen to keep them at least 2.2 um from every stage macro's pin edge, the
  router closed with no violation, and the worst setup slack rose by 580 ps. The placement changed with
  the grid (52.3 ps of setup at placement instead of 68.4 ps), so not all of that gain is the grid's.
- g. The same with setup repair on global routes, and no hold repair there.

The ECO stage then repaired hold on the extracted layout in 132 s and left setup as it was.

Clock tree
----------

``scripts/clock_report.tcl`` on the routed database, before the ECO:

.. code-block:: text

   clock clk_core slow: 33081 registers, insertion 407.6 to 488.0 ps (mean 442.2), skew 80.4 ps FAIL
   clock clk_mgmt slow: 713 registers, insertion 307.6 to 316.2 ps (mean 310.8), skew 8.6 ps PASS

Skew is 80.4 ps against 30 and insertion reaches 488 ps against 350. The tree is cut every 60 um, which
trial c showed to be needed, and that adds levels. The latest registers are the aligner's own, behind
the cloned clock gates of the ``side_word`` lanes, whose nets span most of an engine channel. A trial of
the tool's own tree repair on the routed layout evened out the tree but cost 26 ps of setup at SS, and
was left out.

Not checked in this record
--------------------------

- Sign-off's own extraction and timing: see the sign-off run of this layout.
- The hold margin of 3 ps is small against the difference between the flow's extraction and sign-off's.
