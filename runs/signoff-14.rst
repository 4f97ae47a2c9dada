signoff-14: whole sign-off of route-23
======================================

The whole sign-off ran on the layout of route-23 from commit 1dc47b5, on 6 jobs, from 13:46 to 15:56
(7,781 s): ``signoff run signoff/tongs_cse.toml -j 6 --record``. It is the first single whole run in which
every check but drc passed. It wrote runs/signoff.csv.

.. code-block:: text

   SIGNOFF OPEN tongs_cse (not signed off): 27 passed; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record
   OPEN  drc          3 of 4 items passed, 2950 s
           fail rule/M4.S.2: 66 of 'Min. horizontal spacing between M4 : 40nm' at (52.83, 134.08) in tongs_cse, ...
   PASS  slack        36 of 36 items passed, 1074 s
   PASS  gatesim      22 of 22 items passed, 1710 s
   PASS  power        4 of 4 items passed, 1738 s
           note: activity is counted from 1654.5 to 2694.5 ns of the run's 3064.05
   PASS  ir           2 of 2 items passed, 2201 s
   PASS  mutants      2 of 2 items passed, 3141 s
   PASS  exceptions   3 of 3 items passed, 7778 s
   PASS  clocks       13 of 13 items passed, 7779 s
   PASS  constrained  19 of 19 items passed, 7780 s
   PASS  sdc          23 of 23 items passed, 7781 s
   PASS  goals        2 of 2 items passed, 0 s

The other passed checks are lock, design, size, bench (15 of 15), structure, placement, grid, coverage,
crossings (10 of 10), equiv, rtl, electrical, parasitics, corners, macros, lvs and routing.

=====================================  ==============================================================
figure                                 signoff-14 on route-23
=====================================  ==============================================================
setup, func, SS                        +16.8 ps, ``save_mode`` to ``side_word[1017]`` of engine 3
hold, func, FF                         +2.8 ps, ``snp_rd_rsp_data[65]`` to the response skid buffer
hold, shift, FF                        +2.6 ps, ``scan_en`` to an SE pin of engine 3
hold, func, TT                         +10.5 ps, ``mem_wdata[207]`` of engine 2 to an SI pin of engine 0
max slew and capacitance, SS           298.4 ps (320), 14.2 fF (23.04)
clock-pin slew, TT                     50.6 ps (60)
port registers from the mean, SS       25.4 ps clk_core (50), 2.8 ps clk_mgmt (125)
power over the overlapped swap, TT     167.8 mW
static IR drop                         2.13% VDD, 1.99% VSS (2.4%)
swap cycles, die area                  1,052 (1,100), 71,573 um2 (71,574)
mutants                                28 of 30 and 18 of 20 caught (bars 26 and 14)
drc                                    66 markers of M4.S.2, all inside three SRAMs' outlines
=====================================  ==============================================================

The 66 M4.S.2 markers all lie inside the abstracts of the context SRAMs ``u_ctx.u_ram1`` (34) and
``u_ctx.u_ram0`` (14) and the semaphore SRAM ``u_sem.u_ram0`` (18), where the kit's views draw M4 power
straps 24 nm from their own signal pins; a one-off comparison of each marker with the macro outlines of
the final DEF found none outside them. signoff-10 on route-18 had 44, in two of these SRAMs. Both runs
checked 146 of the die's 726 windows.

The exceptions check asks for the project's proof of the shift mode's false paths to D and ENA pins; it
is in doc/verification.rst, section False paths inside the shift clock. The rows of signoff/pending
that are the project's own (clock_tree, shift_hold, cells_estimate) are not judged by this command.
