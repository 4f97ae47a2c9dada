route-3: the whole flow again with scan timed by mode
=====================================================

After route-2 the functional SDC took over what a flow-only exception file had done: it holds ``scan_en``
low by case analysis and times chain 0's input on ``clk_mgmt``. A changed SDC reruns synthesis and every
layout stage, so ``make final`` rebuilt the block from the frozen RTL with the committed scripts. The
netlist has 109,816 cells.

Global routing reached no overflow for the first time, and the clock tree stage met setup and hold at both
corners. Detailed routing then left 56 violations and the extracted layout misses setup at SS by 228 ps:

.. code-block:: text

   route: 0 gcell edges over capacity after repair
   route: repaired, worst setup slack at slow -655.6 ps, total negative -581431.1 ps
   route: extracted, worst setup slack at slow -228.3 ps, total negative -25857.0 ps
   route: extracted, worst hold slack at fast -0.2 ps, total negative -0.2 ps
   [INFO DRT-0199]   Number of violations = 56.

   g_engine[0].u_engine.op_half$_DFFE_PP_/QN  g_engine[0].u_engine.side_word[861]$_DFF_P_/D  -228.33

Setup repair on global routes had closed at +8.3 ps. The hold repair after it inserted buffers on
thousands of short scan paths into the ``SI`` pins, and the incremental global route that placed them
lengthened the aligner's wide nets. ``op_half`` and ``save_mode`` each drive the select of 1,024
``side_word`` flops in every engine, the path that place-1 and route-2 already name among the deepest.

===========================  ==============  ==============
figure                       route-2         route-3
===========================  ==============  ==============
overflow after repair        374 edges       0 edges
setup SS, extracted          -18.1 ps        -228.3 ps
hold FF, extracted           +2.8 ps         -0.2 ps
router violations            0               56
===========================  ==============  ==============

What follows
------------

The aligner's select has to reach fewer flops per register. Register copies of ``op_half`` and
``save_mode`` by engine half are an RTL change after the freeze, so they go in as an ECO with the timing
report as its reason. The hold repair on scan paths should run before the last setup repair, or the
chains should be stitched with a minimum distance between neighbours. Neither was tried in this session.
