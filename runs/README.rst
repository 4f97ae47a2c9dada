Runs
====

One row for each run that decided something. Slacks are setup at the slow corner unless a note says
otherwise. Area is standard cells, without the 12 SRAMs (15,579 um2 by their Liberty).

=========  ===============  ==========  ==========  ==========  ==============  =========  ===========
run        stage reached    WNS (ps)    TNS (ns)    hold (ps)   overflow        DRC        area (um2)
=========  ===============  ==========  ==========  ==========  ==============  =========  ===========
synth-1_   synthesis        -82.6       -8.27       not timed   n/a             n/a        18,368
place-1_   global route     +17.4       0.00        -10.0       6,858 edges     n/a        22,234
=========  ===============  ==========  ==========  ==========  ==============  =========  ===========

Placement slacks use ideal clocks and placement parasitics, and hold is not repaired before the clock tree.
Overflow counts the gcell edges whose global-route demand exceeds the capacity left by the flow's 25%
layer adjustment.

.. _synth-1: synth-1.rst
.. _place-1: place-1.rst
