signoff-15: whole sign-off of route-24
======================================

The whole sign-off ran on the layout of route-24 from commit e3a0c05, on 6 jobs, from 18:13 to 20:23
(7,822 s): ``signoff run signoff/tongs_cse.toml -j 6 --record``. It wrote runs/signoff.csv.

.. code-block:: text

   SIGNOFF OPEN tongs_cse (not signed off): 27 passed; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record
   OPEN  drc          3 of 4 items passed, 3116 s
           fail rule/M4.S.2: 66 of 'Min. horizontal spacing between M4 : 40nm' at (52.83, 134.08) in tongs_cse, ...
   PASS  slack        36 of 36 items passed, 973 s
   PASS  power        4 of 4 items passed, 1376 s
   PASS  gatesim      22 of 22 items passed, 2004 s
   PASS  ir           2 of 2 items passed, 2102 s
   PASS  routing      6 of 6 items passed, 3070 s
   PASS  mutants      2 of 2 items passed, 3137 s
   PASS  exceptions   3 of 3 items passed, 7802 s
   PASS  clocks       13 of 13 items passed, 7804 s
   PASS  constrained  19 of 19 items passed, 7804 s
   PASS  sdc          23 of 23 items passed, 7806 s
   PASS  goals        2 of 2 items passed, 0 s

The other passed checks are lock, design, size, bench (15 of 15), structure, placement, grid, coverage,
crossings (10 of 10), equiv, rtl, electrical, parasitics, corners, macros and lvs.

=====================================  ==============================================================  =====================
figure                                 signoff-15 on route-24                                          signoff-14 on route-23
=====================================  ==============================================================  =====================
setup, func, SS                        +16.3 ps, ``save_mode`` to ``side_word[1017]`` of engine 3       +16.8 ps
hold, func, FF                         +3.7 ps, ``snp_rd_rsp_data[65]`` to the response skid buffer     +2.8 ps
hold, shift, FF                        +4.1 ps, ``scan_en`` to an SE pin of engine 3                    +2.6 ps
hold, shift, SS                        +15.5 ps, ``side_word[278]`` to an SI pin of engine 2            not noted
setup, shift, SS                       +4,696.4 ps, the lockup latch to an SI pin of the AXI manager    not noted
max slew and capacitance, SS           298.4 ps (320), 14.2 fF (23.04)                                  the same
clock-pin slew, TT                     50.6 ps (60)                                                     50.6 ps
port registers from the mean, SS       25.4 ps clk_core (50), 2.8 ps clk_mgmt (125)                     the same
power over the overlapped swap, TT     167.8 mW                                                         167.8 mW
static IR drop                         2.14% VDD, 1.99% VSS (2.4%)                                      2.13%, 1.99%
swap cycles, die area                  1,052 (1,100), 71,573 um2 (71,574)                               the same
mutants                                28 of 30 and 18 of 20 caught (bars 26 and 14)                    the same
drc                                    66 markers of M4.S.2, all inside three SRAMs' outlines            66, the same SRAMs
=====================================  ==============================================================  =====================

The 66 M4.S.2 markers lie inside the abstracts of ``u_ctx.u_ram1`` (34), ``u_ctx.u_ram0`` (14) and
``u_sem.u_ram0`` (18), as on route-23; a one-off comparison of the markers in the run's violation list with
the macro outlines of route-24's final DEF found none outside them. The run checked 146 of the die's 726
windows. The nine buffers of the shift hold ECO changed no sign-off figure beyond a few tenths of a
picosecond, except hold: the shift hold at FF moved from +2.6 to +4.1 ps and the functional from +2.8 to
+3.7 ps. The worst paths of both are not among the nine pins; the change was not traced path by path.

The exceptions check asks, as on route-23, for the project's proof of the shift mode's false paths to D
and ENA pins (constraints/tongs_cse_shift.sdc lines 20 and 22); it is in doc/verification.rst, section
False paths inside the shift clock. The rows of signoff/pending that are the project's own (clock_tree,
cells_estimate) are not judged by this command.
