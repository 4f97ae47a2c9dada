signoff-8: every check but the audit's, on route-12
===================================================

We ran ``signoff run signoff/tongs_cse.toml --only`` on the layout of route-12 (flow of commit 06a1133) as
four partial runs, each with its own ``--out``, from the repository itself: the RTL checks (lock, design,
bench, coverage, mutants; ``-j 4``) while the flow ran, and from 10:23, side by side, the
netlist checks (``-j 3``), the timing checks (``-j 4``) and the layout checks (``-j 3``). The four checks
that read the constraint audit (sdc, constrained, exceptions, clocks) were not run, since the audit does
not end within a session (row whole_run of ``signoff/pending``), and neither was record, which only a
whole run writes. The CTS trials of runs/cts-2.rst ran beside them.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        15 of 15 items passed, 87 s
   PASS  coverage     3 of 3 items passed, 93 s
   PASS  mutants      2 of 2 items passed, 551 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 107 s
   PASS  structure    7 of 7 items passed, 165 s
   PASS  equiv        6 of 6 items passed, 513 s
   PASS  crossings    7 of 7 items passed, 640 s
   PASS  gatesim      22 of 22 items passed, 1322 s
   PASS  rtl          7 of 7 items passed, 2358 s
           note: not a full proof: 162 of 105304 compare points rest on 20000 random cycles (g_engine[0].u_engine.u_crc.crc[10], ...)
   PASS  electrical   13 of 13 items passed, 6544 s
   PASS  parasitics   3 of 3 items passed, 6563 s
   PASS  slack        36 of 36 items passed, 6572 s
   PASS  corners      11 of 11 items passed, 6572 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 456 s
   PASS  grid         7 of 7 items passed, 1614 s
   PASS  lvs          7 of 7 items passed, 2248 s
   PASS  power        4 of 4 items passed, 3536 s
   PASS  macros       15 of 15 items passed, 4594 s
   PASS  ir           2 of 2 items passed, 5802 s
   PASS  routing      6 of 6 items passed, 7500 s
   OPEN  drc          3 of 4 items passed, 8768 s

and, from a run of bench, placement and goals on the same layout, rebuilt by the same commit on
2026-12-21 (its DEF equal to route-12's to the byte):

.. code-block:: text

   PASS  bench        15 of 15 items passed, 33 s
   PASS  placement    4 of 4 items passed, 120 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: bench_swap_cycles=1052 die_area_um2=71573 core_area_um2=69233 cell_area_um2=26466

The item that drc failed is M4.S.2 (section Layout). The goals check
of the layout run itself ended in an error, because the swap-cycle figure comes from the bench, which that run left
out; the run above has both.

The four mutants that survive are the ones that doc/verification.rst discusses.

Timing
------

From the slack and electrical checks (sign-off's extraction, 5% derates):

=============  ==============  ==============  ===========================================================
mode, corner   worst setup     worst hold      worst setup path
=============  ==============  ==============  ===========================================================
func, SS       +22.5 ps        +5.2 ps         engine 3's aligner ``position[0]`` to ``image_chunk[1208]``
func, TT       +166.8 ps       +11.1 ps        ``axi_rvalid`` to the enable of the AXI read-data clock gate
func, FF       +219.3 ps       +3.5 ps         the same
shift, SS      +4.65 ns        +11.0 ps        the lockup latch to an SI pin of the AXI read beat register
shift, TT      +4.70 ns        +11.1 ps        the same
shift, FF      +4.74 ns        +3.5 ps         the same
=============  ==============  ==============  ===========================================================

The worst hold at FF is on a scan path inside engine 3 (``side_word[316]`` to the SI pin of
``side_word[61]``), in both modes. The worst slew is 291.5 ps at SS against 320 ps, and the worst load
12.6 fF against 23.0 fF. ``clk_mgmt``'s worst setup path at SS, from the link's ``mgmt_tx_data[57]``
register to its port, has 851.3 ps in hand.

Power and IR drop
-----------------

The power check passed its items on the swap workload at 1 GHz, 128 mW at TT. The IR check, with each
rail fed at the 52 VDD and 56 VSS points where the M9 straps cross the bump pads, passed on both rails, as
on route-10 (run signoff-6), whose grid route-12 keeps:

.. code-block:: text

   VDD  Worstcase IR drop: 1.16e-02 V   Average IR drop: 4.91e-03 V   Percentage drop: 1.66 %
   VSS  Worstcase IR drop: 9.90e-03 V   Average IR drop: 4.43e-03 V   Percentage drop: 1.41 %

Layout
------

Routing passed its six items on route-12. The DRC check ran on 146 of the die's 726 windows and left one
rule failing, M4.S.2, with 44 markers. All of them lie inside the outlines of two SRAMs, the context SRAM
``u_ctx.u_ram1`` (fakeram_256x128) and the semaphore SRAM ``u_sem.u_ram0`` (fakeram7_256x32), where the
kit's abstracts of these macros draw their M4 straps 24 nm from their own signal pins against the rule's
40 nm; route-5 and route-6 had 52 such markers. The check also counted 131,693 markers in 14 rules that
stock blocks break too, which it does not judge. The item is on the pending row ``tongs_cse:drc``.
