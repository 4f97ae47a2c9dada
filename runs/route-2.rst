route-2: detailed routing, fill and the final layout
====================================================

The route stage repairs timing on global routes, routes in detail on 8 threads, fills the rows and times
the extracted layout at SS and FF. The final stage writes the database, DEF and netlist, runs the
router's checker afresh, and KLayout merges the kit's cell GDS with the DEF. All runs are on the
109,233-cell netlist and the floorplan of route-1.

Stacked macros
--------------

The first detailed route stopped with 9 violations after 11 rounds, all on M4 where a lower macro's
top pins meet the upper macro's foot:

.. code-block:: text

   [WARNING DRT-9910] 9 violations are left after 11 rounds; this layout does not close.
   violation type: Short
     srcs: net:_035895_ inst:g_engine\[3\].u_engine.u_stage_hi.u_mem
     bbox = (282.6570, 109.2960) - (282.7410, 109.3200) on Layer M4

Every stacked pair showed it, the context and semaphore macros too, because the two macros abutted and
the wires to ``we_in``, ``ce_in`` and ``clk`` at the top of the lower one could only leave on tracks
that the upper one's pins and supply pins take. The floorplan now leaves two rows between stacked
macros, blocked for cells. The same run also stopped at fill, since only LVT fillers were named
(``DPL-0050 No fillers found for SLVTN``); both flavours are named now.

SRAM clocks
-----------

On the first full run the clock report found the SRAM clocks up to 26 ps behind their driving flops, not ahead:
the buffer at each SRAM sat at the end of a long wire from the tree net that had been chosen by its
driver's arrival. The stage now measures the lead after it places the buffer and moves the buffer's
input up the tree until the SRAM is at least 20 ps ahead. The leads on the final database are 20.5 to 74.6 ps.

Results
-------

=============================  ==================  ==========================
figure                         first full run      SRAM leads fixed (final)
=============================  ==================  ==========================
overflow, first global route   167 edges           180 edges
overflow after repair          297 edges           374 edges
setup SS at global route       -322.5 ps           -287.0 ps
setup SS after repair          -29.1 ps            -79.5 ps
detailed route violations      0 after 14 rounds   0
antenna violations             0                   0
setup SS, extracted            -0.9 ps (TNS -0.9)  -18.1 ps (TNS -0.13 ns)
hold SS, extracted             +10.2 ps            +6.3 ps
hold FF, extracted             +3.2 ps             +2.8 ps
router's checker, final        0 markers           0 markers
cells and taps                 27,587 um2          26,969 um2 (172,992 cells)
route stage wall time          502 s               528 s
clk_core skew SS, extracted    not measured        119.9 ps
=============================  ==================  ==========================

Overflow counts the gcell edges over the adjusted capacity; every one had free tracks (route-1). Setup
leaves out ``scan_en`` and the scan inputs into ``clk_mgmt``, as ``flow/exceptions.tcl`` says (cts-1).
Slacks are from the router's own extraction with the platform's rules, not from sign-off.

The final run misses setup at SS on 15 endpoints, all in engine 3's aligner, by up to 18.1 ps:

.. code-block:: text

   g_engine[3].u_engine.save_mode$_DFF_P_/QN  g_engine[3].u_engine.side_word[752]$_DFF_P_/D  -18.13

This is the ``save_mode`` to ``side_word`` path that place-1 names among the RTL's deepest.

Clock skew after routing
------------------------

``scripts/clock_report.tcl`` on the final database reads 119.9 ps of skew for ``clk_core`` at SS, against
37.0 ps on the clock tree stage's database and the specification's 30:

.. code-block:: text

   clock clk_core slow: 33069 registers, insertion 272.0 to 391.9 ps (mean 300.8), skew 119.9 ps FAIL
     earliest u_ctx.ram_wdata[66]$_DFF_P_/CLK, latest g_engine[3].u_engine.side_word[729]$_DFF_P_/CLK
   clock clk_mgmt slow: 713 registers, insertion 269.1 to 277.3 ps (mean 273.7), skew 8.2 ps PASS

The latest registers are the aligner's own: repair on global routes changes the clock tree for near
misses, and it delayed their branch by about 90 ps to win the setup above. The route stage must keep the
tree during repair (``clock_tree_synthesis -keep_tree`` before ``repair_timing``), which will give the
aligner path back its miss. The 37 ps at the tree stage come from the SRAM buffers that now load the
upper levels of the tree, and need a repair of the tree after they are hung on it.

Not checked
-----------

- Sign-off has not run on the final DEF and GDS; DRC and LVS of the merged GDS are not checked.
- The SRAMs have no layout in the kit, so the GDS holds them as black boxes with their LEF pins, drawn
  on M4 as well as on the pin layer.
- The fill uses plain filler cells, no decap.
