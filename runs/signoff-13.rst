signoff-13: whole sign-off of route-22, cut off
===============================================

The whole sign-off of route-22 ran from a clone at commit 2938cc9 with the layout of route-22, on 6 jobs:
``signoff run signoff/tongs_cse.toml -j 6 --record``, from 07:32. The session that started it ended at
about 08:15, and the run ended with it, before the four checks that read the constraint audit (sdc,
constrained, exceptions, clocks), drc, power, ir, the gate-level runs, mutants and goals had a result. Its
log and its record went with the machine. What stands below was read from the log while the run went on.

==================  ======  ===============================================================================
check               result  note
==================  ======  ===============================================================================
lock                PASS
design              PASS
size                PASS
structure           PASS
placement           PASS
bench               PASS    15 of 15
coverage            PASS
grid                PASS
crossings           PASS    10 of 10
equivalence         PASS
macros              PASS
electrical          PASS
corners             PASS
lvs                 PASS
rtl                 PASS
slack               FAIL    35 of 36 items: hold, shift mode, FF, -1.7 ps at
                            ``g_engine[3].u_engine.capture_data[480]/SE`` from ``scan_en``, 1 of 72,554
                            endpoints
==================  ======  ===============================================================================

The one miss is the ``scan_en`` tree, which the shift mode now times. The shift mode refers ``scan_en`` to
the mean arrival of the shift clock over the sinks of both clock ports, which the earlier ``clk_mgmt``
tree pulls ahead of ``clk_core``'s mean, while the routed ECO held it against ``clk_core``'s mean with its
8 ps of margin. Our shift timing script, which reads the shift SDC, gave +2.7 ps as the worst ``scan_en``
hold, 4.4 ps above sign-off's figure. The ECO now holds ``scan_en`` 10 ps before ``clk_core``'s mean
(route-23).
