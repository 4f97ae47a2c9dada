signoff-12: power and IR drop over the overlapped swap, on route-18
===================================================================

The IR limit of the requirements holds at 1.25 times the power of the swap workload, "in which every engine
streams with save and restore overlapped", which is 2.4% per rail at the workload's own power (plan,
section IR drop). Until now the sign-off configuration named the workload run for power with no window, so
the activity was averaged over the whole run of 3.1 us. Only 1,052 cycles of it are the overlapped swap. The
rest is set-up, a restore-only swap and idle cycles, and the staging SRAMs are accessed about half as
often over the whole run as in the overlapped window.

The workload run now prints the first and last stream beat of its overlapped swap (``FIGURE
overlap_start_ns`` and ``overlap_end_ns``, each W or R handshake of that swap counted), and the configuration
takes them as ``from_ns`` and ``to_ns`` of ``[power]``. We ran power and IR drop alone with the window on the
layout of route-18, with the bench of commit daaa437 and the RTL of f70b5e7, on 3 threads, from 06:27 to
06:52: ``signoff run signoff/tongs_cse.toml -j 3 --only power,ir``.

.. code-block:: text

   PASS  power        4 of 4 items passed, 1041 s
           note: activity is counted from 1682.5 to 2722.5 ns of the run's 3099.05
   PASS  ir           2 of 2 items passed, 1509 s
   figures: power_mw=166.5

=========================  ========================  ==========================
figure                     whole run (signoff-10)    overlapped swap (signoff-12)
=========================  ========================  ==========================
power at TT                128.2 mW                  166.5 mW
static drop, VDD           1.66%                     2.13% at (143.3, 2.4) um
static drop, VSS           1.41%                     1.92% at (143.0, 2.7) um
limit                      2.4%                      2.4%
=========================  ========================  ==========================

Power rises by 30% in the window, and both drops stay within the limit, VDD with 0.27 points in hand. The
worst points lie at the south edge, under the AXI output buffers, between two bump columns. The grid is not
changed. The sign-off runs from signoff-13 on judge power and IR over this window.
