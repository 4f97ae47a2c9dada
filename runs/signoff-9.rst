signoff-9: the whole run on route-12 again, stopped in the shift audit
======================================================================

The issues page asks each session to try every ``tool:`` row of ``signoff/pending`` again. The row
whole_run says that a whole run does not end within a session, because the constraint audit searches the
paths from each port alone, and it was measured on another machine. On this session's machine we ran
``signoff run signoff/tongs_cse.toml -j 4 --record`` whole, from the repository, on route-12 rebuilt by ``make final`` at commit 10b0a55 (its final DEF equal to route-12's to
the byte), from 13:35 to 18:20, when we stopped it so that the session could land. The CTS trials of runs/cts-3.rst and one CI run shared the machine with
it.

What it reported
----------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 77 s
   PASS  bench        15 of 15 items passed, 95 s
   PASS  structure    7 of 7 items passed, 134 s
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     3 of 3 items passed, 184 s
   PASS  equiv        6 of 6 items passed, 428 s
   PASS  rtl          7 of 7 items passed, 1412 s
   PASS  crossings    7 of 7 items passed, 1722 s
   PASS  gatesim      22 of 22 items passed, 1767 s
   PASS  mutants      2 of 2 items passed, 3161 s
   OPEN  drc          3 of 4 items passed, 4193 s
   PASS  lvs          7 of 7 items passed, 5967 s
   PASS  power        4 of 4 items passed, 6652 s
   PASS  grid         7 of 7 items passed, 6770 s
   PASS  electrical   13 of 13 items passed, 7882 s
   PASS  parasitics   3 of 3 items passed, 7897 s
   PASS  slack        36 of 36 items passed, 7909 s
   PASS  corners      11 of 11 items passed, 7909 s
   PASS  placement    4 of 4 items passed, 7909 s
   PASS  ir           2 of 2 items passed, 15408 s

Every check that ended passed, but drc, which is open on the same rule as in signoff-8 (row
``tongs_cse:drc``):

.. code-block:: text

   fail rule/M4.S.2: 44 of 'Min. horizontal spacing between M4 : 40nm' at (27.82, 154.48) in tongs_cse, (27.80, 154.48) in tongs_cse, (27.82, 155.63) in tongs_cse and 41 more; stock blocks have none [open: ...]

The timing reports of the run give the same worst slacks as signoff-8: setup +22.5 ps at SS in the
functional mode, hold +3.5 ps at FF and +5.2 ps at SS. The run was stopped before it printed routing,
macros, goals, sdc, constrained, exceptions, clocks, levels, faults and record, so it gives no verdict
and no ``runs/signoff.csv``.

The constraint audit
--------------------

The timing group ran the sessions of each mode and corner first; they were done by 15:46. The audit of
the functional mode at SS then ran alone, on one thread, from 15:49 to 17:49, and wrote its census one
port at a time, first before the exceptions and then after them, for fewer ports; the shift mode's audit
started at 17:52, after it:

==========================  ==============  ===========  ==========================================
phase                       ports           time         pace
==========================  ==============  ===========  ==========================================
func, before exceptions     3,314           15:51-17:19  0.57 to 1.15 ports a second, 88 minutes
func, after exceptions      1,605           17:19-17:49  0.4 to 1.4 ports a second
shift, before exceptions    496 by 18:20    18:01-18:20  0.4 ports a second, stopped
==========================  ==============  ===========  ==========================================

By 2 hours 12 minutes (7,909 s, placement the last of them) 19 checks had passed and drc was open, and
ir passed at 4 hours 17 minutes. The audits start only when the timing sessions are done, about 2 hours 10
minutes in, and with the two modes' audits one after the other, at 2 hours or more each, a whole run takes
at least six hours and a quarter on this machine, so it does not end within the six hours in which a session
has to land, even when started at the session's first minute. Row whole_run stays, with these figures.

Correction
----------

The functional mode's audit did not end at 17:49. It was stopped there by the command's time-out of 120
minutes, which ``patience = 2`` gave it, and the four checks that read the audit would have had no result
even if the run had gone on (runs/signoff-10.rst).
