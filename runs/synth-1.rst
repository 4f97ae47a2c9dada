synth-1: first synthesis of the full RTL
========================================

The first synthesis of the complete RTL, at four engines, with the functional constraints and the
slow-corner (SS) libraries, LVT and SLVT mixed. Registers are kept as written for the RTL check, and
clock gates, instantiated and inferred, map to the ICG cell. It ran in 33 s of wall time on 8 threads
(75 s of CPU, 1.1 GB).

=====================================  ================================================
figure                                 value
=====================================  ================================================
cells (synth_cells, all)               109,063
logic cells (logic_cells)              108,719 (limit 150,000, 100,000 planned)
registers                              33,773
clock gates                            178 instantiated (ICGx2), 909 inferred (ICGx1)
standard cell area                     18,368 um2
SRAM area (Liberty)                    15,579 um2
SLVT share                             7.5% (8,133 of 109,063; limit 32%)
worst slack, layout estimate           +6.9 ps
worst slack, ideal clocks, no repair   -82.6 ps, TNS -8.27 ns
=====================================  ================================================

The block is twice the plan's size. Each stream engine holds 5,536 flops and the scheduler 3,290, so
the flops alone are 34,000 against the plan's 18,000. The cell count is inside the specification's
ceiling, but the outline computed from this run is larger than the first cut of 265 x 177 um. With
about 16% more cell area for scan flops, the cells and macros need some 69,000 um2 of core at 54%.

Synthesis meets 1.0 GHz by its own estimate of the layout, with 7 ps to spare. The estimate's latest
paths all lie inside the engines and the scheduler:

.. code-block:: text

   g_engine[2].u_engine.crc_index[14] -> g_engine[2].u_engine.u_crc.term[4]   slack 6.9 ps
   g_engine[3].u_engine.consume_index[0] -> clockgate$_248/ENA               slack 8.6 ps
   u_scheduler.do_restore -> u_scheduler.seg_base[111]                       slack 9.6 ps

The CRC path runs through a chain of four full adders after a 30-load inverter, and the clock gate
enable path through a ladder of 13 OA222 and OA332 gates. Timed with ideal clocks, wire loads by
fan-out and no buffering, the worst endpoints are these:

.. code-block:: text

   u_axi.u_ar_skid.out_data[2]          from g_engine[1].u_engine.last_word[2]   -82.6 ps
   g_engine[0].u_engine.walk_addr[23]   from g_engine[0].u_engine.walk_addr[0]   -82.2 ps
   g_engine[3].u_engine.reader_end_word[16]  from .piece_head                    -77.8 ps
   u_scheduler.engine_end[94]           from u_scheduler.cut[1]                  -68.1 ps

- OpenSTA reads the netlist with the functional constraints with check_setup clean and no unconstrained
  endpoint. Without wires its worst setup slack is +85 ps (``reader_end_word[16]``).
- Synthesis warns of four reads past the end of a vector (``drain_sequencer.sv`` line 160,
  ``snapshot_unit.sv`` line 253, ``stream_scheduler.sv`` line 639). Simulation gives x there and the
  netlist some value, so equivalence treats those x as free.
- The inferred clock gates have SE tied low. Scan insertion has to connect them to ``scan_en``, or
  shift stops behind them.
- Placement did not run. The floorplan script finds the engine macros by ``u_engine[N]``, while the
  top names them ``g_engine[N].u_engine``.
