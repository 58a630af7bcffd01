Integration notes
=================

The echo synthesizer is delivered as a hardened block for the stimulator ASIC. It sits in a
3:1 strip between the DMA engine (north) and the RF control block (south), with its fabric
interfaces on the west edge and its core interfaces on the east edge.

Views
-----

``make views`` writes the hand-off views into ``build/views/``:

.. list-table::
   :header-rows: 1

   * - File
     - Use
   * - ``echo_synthesizer.lef``
     - abstract for placement and routing at the chip level
   * - ``echo_synthesizer_slow.lib``
     - timing model at ss_100C_1v60, written in a session with that corner alone
   * - ``echo_synthesizer_fast.lib``
     - timing model at ff_n40C_1v95, written in a session with that corner alone
   * - ``echo_synthesizer.v``
     - final netlist
   * - ``echo_synthesizer_max.spef``, ``echo_synthesizer_min.spef``
     - parasitics for flat timing
   * - ``echo_synthesizer.sdc``
     - the block's functional constraints
   * - ``build/flow/6_final.gds``
     - layout, with pin shapes on met3 pin and label datatypes

The timing models come from a constraint set without ``set_driving_cell``, so the chip's own
drivers are counted once. The SRAM timing in every view rests on the macro's typical-only view
with a 10% derate, and is an estimate.

Pins and outline
----------------

- Signal pins are on met3, on the west and east edges only, in the order of
  ``pins/pin_order.cfg``. North and south carry no signal pins.
- The outline was fixed at RTL freeze (see the plan, section Status). The chip floorplan must
  leave the strip's long edges free of routing blockages that would cut the met5 supply straps.
- Signals use met1 to met4 inside the block. The chip may route over the block on met5 only
  where it does not conflict with the block's met5 straps.

Power
-----

- Supplies are ``vccd1`` and ``vssd1``, shared by the SRAMs and the standard cells.
- The block's grid has met5 horizontal straps that end on the west and east edges. The chip
  grid must feed both ends of every strap; the sign-off's static drop figure assumes exactly
  these feed points.
- The requirement allows 3% static drop per rail. Within a hierarchy the drops of the levels
  add, so the chip must keep its own drop to the block's edges within 3% less the block's
  figure in the README.

Clocks and resets
-----------------

- ``core_clk`` (81.92 MHz) enters on the east edge and ``fabric_clk`` (62.5 MHz) on the west
  edge. The clocks are asynchronous; every path between them inside the block is bounded.
- The insertion delays of both trees are in ``build/flow/reports/4_cts/clock_report.txt``; the
  chip's clock tree should balance its own registers on the ramp and echo interfaces against
  the core tree's mean arrival, because the port budgets count from it.
- ``core_rst_n`` and ``fabric_rst_n`` are asynchronous, active low, and must be held for at
  least 256 ns with both clocks running. Either may be asserted alone.

Test
----

- Ten scan chains: chains 0 to 7 on ``core_clk`` (east edge pins), 8 and 9 on ``fabric_clk``
  (west edge pins). The order of each chain is in ``build/flow/reports/3_gpl/scan_chains.txt``.
- In shift, ``test_mode`` and ``scan_en`` are 1 and both clocks run at 20 MHz. ``test_mode``
  bypasses the reset synchronizers and deselects every SRAM; the SRAM arrays are not covered by
  scan.
- In function, ``scan_en`` and ``test_mode`` must be tied or driven to 0.
