signoff-6: layout checks on route-10, stopped after the IR drop
===============================================================

We ran ``signoff run signoff/tongs_cse.toml -j 4 --only`` with placement, macros, grid, routing, power, ir,
drc, lvs and goals on the layout of route-10, from a copy of the repository (so the lock check was not
run), from 07:22 to 08:44, beside two more partial runs for timing and for the netlist checks. Those two
were stopped after 45 minutes when route-11 changed the clock leaf step of the ECO, and this one was
stopped once the IR check had ended, because every check of route-10 had to be run again on route-11
(run signoff-7). What it had passed by then:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 1157 s
   PASS  placement    4 of 4 items passed, 1212 s
   PASS  grid         7 of 7 items passed, 1506 s
   PASS  power        4 of 4 items passed, 3641 s
   PASS  macros       15 of 15 items passed, 4352 s
   FAIL  ir           2 of 3 items passed, 4798 s
           fail pending/*: nothing fails under the pending row tongs_cse:ir: remove the row
           note: static, with ideal supplies: VDD at the 52 points of power.sources; VSS at the 56 points of power.sources

The IR check failed only on its pending row: both drops are within the limit, and the row is gone.

======================  ==============  ==============  ==============
static drop             limit           signoff-5       signoff-6
                                        (route-6)       (route-10)
======================  ==============  ==============  ==============
VDD, worst              2.4%            26.77%          1.66% (11.6 mV)
VSS, worst              2.4%            11.60%          1.41% (9.9 mV)
VDD, average            n/a             67 mV           4.9 mV
workload power          n/a             129.7 mW        128 mW
======================  ==============  ==============  ==============

The solver's own lines for VDD:

.. code-block:: text

   Total power      : 1.28e-01 W
   Supply voltage   : 7.00e-01 V
   Worstcase voltage: 6.88e-01 V
   Average IR drop  : 4.92e-03 V
   Worstcase IR drop: 1.16e-02 V
   Percentage drop  : 1.66 %

Routing, DRC and goals had not ended when the run was stopped.
