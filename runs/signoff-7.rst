signoff-7: partial runs on route-11, ended by a machine replacement
===================================================================

We ran sign-off on the layout of route-11 (flow of commit 5151986) as three partial runs side by side,
each ``signoff run signoff/tongs_cse.toml -j 4 --only`` with its own ``--out``, from a copy of the
repository (so the lock check was not run): the netlist and function checks first, then the timing
checks from 08:08 and the layout checks from 08:44. The machine was replaced at about 09:30, which ended
all three runs and took their folders with it, so no report of this run is kept beyond what is written
here.

By then the netlist and function run had ended with every check passing its items:

.. code-block:: text

   PASS  design, size, bench, structure, coverage, crossings, equiv, gatesim (22 of 22), mutants, rtl

The layout run had passed placement, lvs and power; ir, grid, macros, routing, drc and goals had not
ended. The timing run had finished the sessions of the functional mode at FF and TT and of the shift
mode at SS, FF and TT, but not the functional mode at SS, so its checks (parasitics, corners, slack,
electrical) had no result.

Route-11 is replaced by route-12 (runs/route-12.rst), which differs from it in the clock-tree stage, so
every check was run again there (run signoff-8).
