Runs
====

One row for each run that decided something. Slacks are setup at the slow corner unless a note says
otherwise. Area is standard cells, without the 12 SRAMs (15,579 um2 by their Liberty).

=========  ===============  ==========  ==========  ==========  ==========  =========  ===========
run        stage reached    WNS (ps)    TNS (ns)    hold (ps)   overflow    DRC        area (um2)
=========  ===============  ==========  ==========  ==========  ==========  =========  ===========
synth-1_   synthesis        -82.6       -8.27       not timed   n/a         n/a        18,368
=========  ===============  ==========  ==========  ==========  ==========  =========  ===========

.. _synth-1: synth-1.rst
