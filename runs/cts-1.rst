cts-1: clock trees, SRAM clocks and the scan enable
===================================================

The first clock tree stage, on the placed design of route-1's floorplan. It builds the trees of
``clk_core`` and ``clk_mgmt``, hangs the twelve SRAM clock pins on the register tree, sources the SDC
again with ``clock_tree_built`` set and repairs setup at SS and hold at FF. Figures are from placement
parasitics with clocks propagated, both corners loaded, 5% derates as in the SDC.

SRAM clocks
-----------

The SRAM clock pins are taken off ``clk_core`` before the tree is built, so that the tree builder does
not give them a tree of their own. Afterwards each gets a BUFx4 at its clock pin, fed from the nearest
ungated net of the register tree whose arrival leaves the SRAM at least 20 ps ahead of the mean arrival
at the flops that drive its inputs. The lead covers most of the SRAMs' 50 ps hold and gives the 240 ps
read path the same time back. The stage prints each choice:

.. code-block:: text

   cts: g_engine\[0\].u_engine.u_stage_hi.u_mem clock from clknet_leaf_165_clk_core (269.3 ps), driving flops at 315.7 ps

Trees
-----

The first trees, from BUFx4 to BUFx16f in LVT with a BUFx24 root, reached 331 to 354 ps at SS and,
on a later placement, 381 to 404 ps, against the specification's 350. The latency comes from levels
of about 35 ps each, seven to ten of them, and from the slow first stages on the trip from the west edge
to the middle of the die. BUFx12f at the root and in the trunks took 25 ps off, and SLVT tree cells
another fifth. The tree is now about 1,300 buffers and 1,500 gate copies, well inside the SLVT share of
32%.

Clock gates are copied down to their register groups (``-clone_clock_gates``), so
that a gate is clocked about one level ahead of its registers rather than a whole subtree.

Scan enable and the crossing bound
----------------------------------

Once the tree is built, the clock gates' test enables failed setup by up to 250 ps:

.. code-block:: text

   scan_en (input)  clone_5_u_cmd_fifo_g_entry_1__u_gate_u_icg/SE (ICGx8DC_ASAP7_75t_L)  -253.3
   scan_en (input)  g_engine[3].u_engine.g_side_word[0].g_lane[1].u_cg_lane.u_icg/SE      -146.8

There are two causes, and neither is in the layout alone.

- The SDC gives ``scan_en`` 500 ps from the mean arrival of ``clk_core``, and a clock gate with its
  test enable's 90 ps setup is clocked about 150 ps ahead of that mean. Placement had strung the scan
  enable tree into chains of twenty inverters, 390 ps long, which met the ideal clock.
- Into ``clk_mgmt`` registers, the SDC's ``set_max_delay 1000 -ignore_clock_latency`` crossing bound
  counts the core tree's latency, which the port's ``-reference_pin`` brings into the input delay, as
  path delay. 365 ps of tree and 500 ps of budget leave no layout a chance. The same holds for
  ``scan_in[0]`` into the first flop of chain 0, a ``clk_mgmt`` reset synchroniser.

The flow now bounds the clock gates' test enables by the period less 150 ps during placement, so
that repair builds them a short branch, and the stages after the tree leave ``scan_en``'s setup and the
scan inputs' paths into ``clk_mgmt`` out (``flow/exceptions.tcl``). Sign-off still times both from the
SDC, so the SDC needs a decision: ``scan_en`` held at 0 by case analysis in the functional mode, as the
shift mode holds it at 1, and the scan inputs kept out of the crossing bound.

Port buffers
------------

Inputs that went straight to a flop failed hold by up to 70 ps at both corners, 51 ps of it the 5%
derates on 370 ps of tree between the reference pin and the capturing flop, and repair left them. The
placement now puts a BUFx4 on every switching port (``buffer_ports``, 1,777 inputs and 1,410 outputs),
which sign-off's electrical check asks for anyway, and hold repair pads behind it.

Results
-------

====================================  ===========  ===========  ==========  ==========  ================
tree                                  insertion    skew (ps)    setup SS    hold FF     hold buffers
                                      SS (ps)                   WNS (ps)    WNS (ps)
====================================  ===========  ===========  ==========  ==========  ================
LVT, BUFx24 root, no port buffers     328 to 350   21.9         -223.5      -20.5       27,213
LVT, clock gates copied               332 to 354   21.5         -250.9      -16.3       26,815
LVT, BUFx12f root, port buffers       381 to 404   23.1         -0.4        +5.0        21,847
SLVT, BUFx12f root                    288 to 319   30.4         +27.3       +2.6        27,572
====================================  ===========  ===========  ==========  ==========  ================

Insertion and skew are the tree builder's nominal figures at SS; the last two rows time setup with the
flow's exceptions. ``scripts/clock_report.tcl`` measures both at each corner from the database.

Not checked
-----------

- The skew of the SLVT tree is at the 30 ps limit by the builder's estimate; the routed figures are in
  route-2.
- The clock slew limit of sign-off (60 ps at the typical corner) is aimed at with 80 ps at SS.
