route-1: global-route overflow at the engines' pin edges
========================================================

The placed design of place-1 left 6,858 gcell edges over the router's adjusted capacity. We read the
congestion report in 10 um bins and by layer, found two causes and fixed both in the floorplan and the
grid. Each step was judged at global route on the same netlist (109,233 cells after the latest RTL), with
the flow's 25% layer adjustment unless a row says otherwise.

Cause
-----

Each stage macro brings its 512 data pins out on M4, one on every track of the lower 25 um of its pin
edge, and over a macro only M5 to M7 are free. The first map put the overflow on the pin edges of the
engines, over the first 10 um of each macro and in the channel beside it, worst at engine 2 beside the
keep-out. By layer, M6 carried most of it, as the only horizontal layer over the macros:

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Total congestion
   M3       1943508   798875     41.10%    1706
   M5       1834201   738495     40.26%    1313
   M6       1180011   650640     55.14%    5609
   Total    8951260  3923399     43.83%   10100

The doubled M6 straps around the keep-out were not the cause: taking them out gave 2% more M6 and left
5,347 edges. The east strip and the semaphore channel, on the other hand, were nearly empty in the
placement picture, while the two engine channels were packed.

Once the channels were wider, a second cause showed as a row of overflow across the die at y = 124 um.
M6 and M8 both run east to west, and the grid joined them directly, so wherever an M6 strap lay under an
M8 strap the generator laid a row of vias along the whole strap. Four of these ran the full width of the
core (``via7_8_323352_288``) and two more most of it, and each closed M7 to north-south routes across
the die, against the plan's rule that M7 carries only via landings.

Fix
---

- The channel weights give the engine channels the width of the east strip and part of the west strip
  and the semaphore channel, from ``west 1.0 sem 0.6 ch01 1.1 ch23 1.1 east 0.8`` to
  ``west 0.8 sem 0.45 ch01 1.4 ch23 1.65 east 0.3``. The channel of engines 0 and 1 grew from 35 to
  45 um and that of engines 2 and 3 from 53 to about 70 um.
- The keep-out sits at 56% across its channel from the west, since engine 2's side also carries the
  traffic of the middle of the die and engine 3's side stayed clear.
- M8 now comes down to the M5 straps where it crosses them (418 stacks), and M6 and M8 are no longer
  joined.
- Global routing keeps 25% of M2 to M4 in reserve and 15% of M5 to M7, where no cell pins are.
- M6 is the only horizontal layer over the stage macros, so its straps keep their plain pitch around
  the keep-out, and only M5 is doubled there.
- A soft placement blockage of 3 um beside each stage macro's pin edge keeps cells off the strip where
  the pins' wires turn. Its effect was not measured apart from the grid change that came with it.

Results
-------

======================================================  ================  ==================
step                                                    overflow (edges)  setup WNS (ps)
======================================================  ================  ==================
committed floorplan and grid                            6,028             +3.0
without the doubled M6 straps (route only)              5,347             not timed
wider engine channels                                   3,719             +14.5
and 15% reserve on M5 to M7 (route only)                698               not timed
after the clock tree, before the grid fix               555               -226 at the route
M8 joined to M5, before the clock tree                  163               not comparable
keep-out at 56%, plain M6, edge strips, after the tree  325               -265 at the route
the same after repair on global routes                  335               -92.1 at the route
======================================================  ================  ==================

Placement figures are with ideal clocks; the place stage's last rows include the flow's bound on the
clock gates' test enables (cts-1). The overflow after the tree includes its buffers and the hold
buffers, while the placement's includes the unbuffered clock nets.

What is left
------------

The last 335 edges lie over the first microns of engines 1 and 2 beside their pin edges, each one or
two tracks over the 15% reserve of M6, and every one of them has free tracks:

.. code-block:: text

   [INFO GRT-9010] 335 gcell edges exceed the adjusted capacity by 452 tracks; all have free tracks.

Engines 1 and 2 stand back to back, so across the middle of the die M6 is the only horizontal layer for
93.6 um of height, and it also takes the pins' wires there. We did not reach zero within the time, and
the route stage now starts detailed routing when every edge over the reserve still has a free track,
and stops otherwise. Detailed routing is in route-2.

Not checked
-----------

- The IR drop of the changed grid is not measured; the M8 to M5 stacks replace rows of M6 to M8 vias.
