signoff-11: the constraint audit's four checks at patience 4, on route-18
=========================================================================

signoff-10 left sdc, constrained, exceptions and clocks without a result, because the functional mode's
constraint audit ran past the 120 minutes of ``patience = 2``. With ``patience = 4`` (commit d89950a) we ran
those four checks alone on the same layout, ``signoff run signoff/tongs_cse.toml -j 6 --only
sdc,constrained,exceptions,clocks --out build/signoff_audit``, from 21:53 to 00:06. All four passed.

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 7962 s
           note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false paths inside one clock, at constraints/tongs_cse_shift.sdc:21, constraints/tongs_cse_shift.sdc:23
   PASS  constrained  19 of 19 items passed, 7963 s
           note: timed by set_max_delay alone, with no port budget: rst_core_n, rst_mgmt_n
   PASS  clocks       13 of 13 items passed, 7963 s
   PASS  sdc          23 of 23 items passed, 7965 s
   figures: timed_endpoints=1.1175e+05 exceptions=12 excepted_endpoints=36931 max_delays_ns=1
   SIGNOFF PARTIAL tongs_cse (not signed off): 4 passed; not run: lock, design, bench, ...

The two false paths of the shift SDC that the note names stand on the scan-enable checks of
``scripts/check_floorplan.tcl`` and the shift simulation (doc/verification.rst). The clocks check read:

==============================================  ===================  ===================  ===================
item                                            SS                   TT                   FF
==============================================  ===================  ===================  ===================
clk_core port registers from the mean arrival   37.4 ps (bar 50)     25.0 ps              18.6 ps
clk_mgmt port registers from the mean arrival   3.2 ps (bar 125)     2.4 ps               2.1 ps
clock-pin slew, both modes                      not judged           56.5 ps (limit 60)   not judged
==============================================  ===================  ===================  ===================

Our clock report read 41.5 ps and 58.3 ps for the first and third rows on the flow's extraction, so it
errs on the safe side by 2 to 4 ps.

The functional audit took 116 minutes, from 22:10, with the machine otherwise nearly idle: 3,314 ports
before the exceptions by 23:10 and 3,314 after them by 00:05, at 0.5 to 3 ports a second. The shift
mode's audit ended at 23:26. A whole run at ``patience = 4`` should therefore end in 2 hours 30 minutes to 3 hours, since its
audits start 35 minutes in.

With signoff-10, every check of the sign-off has now passed on route-18 except drc, which is open on
the 44 M4.S.2 markers inside the kit's SRAM abstracts. The two runs are not one whole run, and no single
run has given that verdict.
