Integration notes
=================

The echo synthesizer is delivered as a hardened block for the stimulator ASIC. It sits in a
3:1 strip between the DMA engine (north) and the RF control block (south), with its fabric
interfaces on the west edge and its core interfaces on the east edge. Figures below name the
run that produced them (``runs/runs.rst``).

Release 1.1
-----------

Release 1.1 adds ``STATUS[5]`` (``table_write_busy``) and reads ID as 0x4543_4832, as the
interface specification gives them. It is a change of the release 1.0 layout, so for the chip:

- Pins, pin order, the outline and the abstract's blockages are those of release 1.0. The
  chip's floorplan, pin order and routing around the block stay as they are.
- Every other view is new: GDS, netlist, both timing models, both SPEF files and the SDC of
  each mode. ``make eco1-handoff`` builds them into ``build/eco1/handoff/``, whose manifest names
  release 1.1. The LEF is written again from the changed layout and has the same pins and
  obstructions.
- Scan chain 3 has one flip-flop more (826), with the table write flag after
  ``u_control_registers.skip``. The scan chain file of the 1.1 package gives the new order. The
  other nine chains are unchanged.
- The clock trees, the power grid and its feed points are unchanged. The clock tree leaf
  ``clknet_leaf_76_core_clk`` has one sink more.
- Software tells the releases apart by ID.

Release 1.1 carries no spare cells, so a fix on it needs new base layers, as this one did.
The figures in the sections below are those of release 1.0; the README gives the figures of
releases 1.1 and 1.2 with their runs.

Release 1.2
-----------

Release 1.2 adds spare cells to the release 1.1 layout, before the chip's base layers are
committed. The function, the RTL and the interface are those of release 1.1 (ID 0x4543_4832).
For the chip:

- Nothing changes at the pins or in the outline. Pins, pin order, the outline and the LEF's
  pins are those of release 1.1.
- Every start cell, clock tree cell and wire of release 1.1 stays. 2,881 cells were added in
  259 clusters in sites that fill held, with 259 tie nets, and 32 clock leaves were routed
  again with one spare flop each.
- The timing models change only through the new clock sinks. The 32 leaves are 3 to 30 ps
  later at ss_100C_1v60 and 1 to 13 ps at ff_n40C_1v95, which moves the block's worst setup
  slack from +1.190 to +1.185 ns and leaves hold at +0.096 ns. Port skew is 0.132 ns.
- Every view is new: GDS, netlist, both timing models, both SPEF files and the SDC of each mode.
  ``make eco2-handoff`` builds them into ``build/eco2/handoff/``, whose manifest names release
  1.2, with the spare-cell list ``echo_synthesizer_spare_cells.tsv`` beside them. The list gives
  each spare's name, cell, cluster, place and the tie of each input.
- The spare flops are on no scan chain; the scan chain file is that of release 1.1.
- Power rises by 0.15 mW (147.50 mW), mostly the clock pins of the spare flops; leakage is
  unchanged at the reported precision.

A later fix in metal alone may change mcon, met1 to met5 and the vias between them, and uses
the spares by name (``spare_<cluster>_<index>_<cell>``): it cuts the tie of each input it uses
and connects the output. It must leave the wells, diffusion, poly, licon and li1 as they are,
since those are the base layers; the spares' pins are reached from met1 through mcon. A spare flop's clock pin may move to another leaf of its domain in metal. The
first such fix planned is that of review finding E3.

Release 1.3
-----------

Release 1.3 fixes review finding E3 in metal alone, on the spare cells of release 1.2. A
master that is not reset with the block now finds in ``FABRIC_STATUS[2]`` (``transfer_cut``)
that a fabric reset ended one of its transfers with OKAY, and ID reads 0x4543_4833. The
interface specification, section "Transfers cut by a fabric reset", gives the rule and the
software sequence. For the chip:

- Only metal and via masks change: mcon, met1 to met4 and via to via3, on the 56 nets that the
  fix routes again. The fix draws no li1 wire: each new contact is an mcon with its 0.17 um
  li1 pad, at an access point of a cell's li1 pin. ``make eco3-masks`` compares the base layers
  of the 1.3 GDS with those of 1.2 (nwell, diff, tap, poly, licon1, li1, nsdm, psdm, npc, hvi)
  and finds no difference, so the pads lie inside the pins. Met5 and via4 (the grid) are those
  of release 1.2, and every cell stands where it stood, fill included.
- Nothing changes at the pins or in the outline; the LEF's pins and pin order are those of
  release 1.2.
- 27 spares take part (three ``sdfrtp_1``, four ``buf_4``, seven ``inv_1``, two
  ``a21oi_1``, five ``nand3_1``, two ``nor2_1``, four ``nand2_1``) in clusters 002, 004, 008,
  009, 010, 011, 013 and 014 at the west end. The spare-cell list of the package marks each
  spare used, with its function and connections, or free.
- The timing models change on ``fabric_clk``: the AHB-Lite inputs ``hsel``, ``hready``,
  ``htrans[1]``, ``haddr[2]`` and ``hwdata[2]`` gain loads and new paths to three flops, and
  ``hresp`` a load before its output buffer. ``core_clk`` paths are unchanged.
- Scan chains 8 and 9 take the three used flops and grow from 338 and 341 flops to 340 and
  342; the package's chain file gives the new order.
- Every view is new; ``make eco3-handoff`` builds them into ``build/eco3/handoff/``, whose
  manifest names release 1.3.

After a fabric reset the software reads ``FABRIC_STATUS``; if bit 2 is set it waits for
``core_ready``, clears bit 2 by writing 0x4, writes again the read/write registers of every
transfer that may have been cut, reads ``STATUS`` and treats each set W1C bit as a new event,
and reads ``FABRIC_STATUS`` again. A reset that falls less than 13.7 ns before a
``fabric_clk`` edge may set the bit one edge apart from the edge at which the master takes the
OKAY; the bit is never missed.

Release 2.0
-----------

Release 2.0 is the 98.304 MHz speed grade of release 1.3, for ramps shorter than 50 us. It takes
the slot of release 1.3 as it stands. The outline, pins, pin shapes, pin order, the LEF's pins and
obstructions, the function, the register map and ID 0x4543_4833 are those of release 1.3, and so
are ``fabric_clk``, the scan clocks, the port budgets in ns, the supplies and the minimum reset
length. Software cannot tell the grades apart by ID, because the grade is a part number. The
netlist and layout are new, closed from the RTL at the new period. For the chip:

- ``core_clk`` runs at 98.304 MHz (10.172 ns). The playback block takes echo samples at
  12.288 MSa/s, and the shortest ramp is 4,096 core cycles, 41.67 us.
- The mean ``core_clk`` arrival at the block's registers, which the chip's tree is balanced
  against (section Clocks), is 4.255 ns at ss_100C_1v60 and 1.578 ns at ff_n40C_1v95 in the
  finished 2.0 layout (R36, the flow's clock report), within 0.03 ns of the 4.227 and 1.586 ns
  that the chip was built on. The same report reads 4.200 and 1.538 ns on the 1.3 layout. A
  ``clkbuf_8`` at the root pin brings the new tree to that arrival, and ``fabric_clk`` arrives at
  1.206 and 0.458 ns, within 0.07 ns of release 1.x. The chip's tree and the port budgets stay
  as they are.
- Every view is new: GDS, LEF, netlist, both timing models, both SPEF files and the SDC of each
  mode, with ``core_clk`` at 10.172 ns. The LEF's pins are those of release 1.3. The caveats of
  the models in section Hand-off package apply as to release 1.x.
- The scan chains are stitched anew on the new netlist, ten chains on the same pins, and the
  package's chain file gives their order and length.
- Power rises with the clock, from 147.50 mW in release 1.3 (R30) to 176.3 mW at tt_025C_1v80
  on the sustained workload (R37, estimate), of which 133.9 mW are the SRAMs at 9.6 mW each and
  13.2 mW the clock trees. The supply current rises with it, by about 20%.
- Static drop is 0.76% on ``vccd1`` and 0.69% on ``vssd1`` (R37, estimate), with the same 64 and
  66 feed points. The chip must then keep its own drop to the feed points within 2.24% on
  ``vccd1`` and 2.31% on ``vssd1``.
- At the full ramp rate the DMA must give the tile stream at least 55% of the fabric cycles
  between two scans, against 46% for release 1.x (plan, section Release 2.0 speed grade).
- The window near an edge and the settle bound of a cut write follow the new layout and period:
  13.05 ns (8.0 ns output budget and 5.05 ns from ``fabric_rst_n`` to ``hresp`` at ss, R36) and
  51 ns. The interface specification, section Transfers cut by a fabric reset, gives them.
- The 2.0 layout carries its own spare cells: 582 clusters with 4,089 cells, 30 of them flops
  on free-running clock leaves (21 on ``core_clk``, 9 on ``fabric_clk``), and 320 of the
  clusters a ``buf_4`` with its tie beside a weak driver. The package's spare-cell list names
  them. Every net that a fix may tap has a spare ``buf_4`` within the wire its driver can still
  take at ss. 21 nets whose driver cannot take a buffer input, or whose budget holds no free
  site, are listed apart; a fix that needs one of them rebuilds its driver from spare gates
  (plan, section Release 2.0 speed grade).

Releases 1.4 and 2.1
--------------------

Releases 1.4 and 2.1 are releases 1.3 and 2.0 with the seed reload fixed in metal alone: a
``SPECKLE_SEED`` write performed at the edge that starts a spectrum pass is now loaded at the
next pass, as the interface specification states, where 1.3 and 2.0 never loaded it. The
register map and ID 0x4543_4833 are unchanged, so software cannot tell a fixed part from an
earlier one by ID. On a 1.3 or 2.0 part, a seed written while ``STATUS.busy`` reads 0 is always
loaded, because no pass can start then. For the chip:

- Only metal and via masks change, on two nets: the input of the gate that clears
  ``seed_pending`` moves from the output of the ``seed_taken`` flop to the net at its D pin.
  ``make eco4-masks`` and ``make fast-eco1-masks`` find no difference on the base layers, and
  met5 and via4 (the grid) are unchanged. No cell is added, removed or moved, and no spare is
  used.
- The pins, the outline, the LEF, the clock trees and the scan chains (lengths and order) are
  those of release 1.3 and 2.0.
- The timing models keep every arc; the two nets touch no port path. Every view is new;
  ``make eco4-handoff`` and ``make fast-eco1-handoff`` build them into ``build/eco4/handoff/``
  and ``build/fast_eco1/handoff/``, whose manifests name releases 1.4 and 2.1.

Release 3.0
-----------

Release 3.0 is the release 1.4 function laid out for the 2,828 x 1,414 um slot of a second chip,
with the fabric interfaces on the north edge and the core interfaces on the east edge. The
function, the register map and ID 0x4543_4833 are those of release 1.4, and so are both clocks
(``core_clk`` at 81.92 MHz, ``fabric_clk`` at 62.5 MHz), the port budgets in ns, the supplies, the
minimum reset length and the shift conditions. Software cannot tell release 3.0 from 1.3, 1.4,
2.0 or 2.1 by ID. The layout was made from the 1.3 sources, synthesized again at 12.207 ns, and
takes the seed reload fix in metal on two nets as 1.4 does; the netlist, the layout and every
view are new (R48, with the fix of R51). For this release the outline, pins and figures below take the
place of those in the sections on the outline, the clocks and power further down.

- The die is 2,828.00 x 1,414.00 um, with the long edges east and west, and the core
  2,807.38 x 1,398.08 um. The abstract blocks li1 to met5 over the whole outline, as in 1.x.
- Signal pins stand on the north and east edges only, in the order of
  ``pins/pin_order_compact.cfg``, which the package carries as ``pin_order.cfg``:

.. list-table:: Pins of release 3.0 (R48)
   :header-rows: 1
   :widths: 10 50 10 30

   * - Edge
     - Ports, in order
     - Layer
     - Span (um)
   * - north
     - ``tile_valid``, ``tile_ready``, ``tile_last``, ``tile_data[31:0]``; ``scan_in[8]``,
       ``scan_out[8]``, ``scan_in[9]``, ``scan_out[9]``; ``fabric_clk`` (x = 1,041.67),
       ``fabric_rst_n``; the AHB-Lite slave, ``hsel`` to ``haddr[11:0]``, ``hwdata[31:0]``,
       ``hreadyout``, ``hresp``, ``hrdata[31:0]``. 127 pins, west to east
     - met2, 0.30 x 2.00 um
     - x = 924.83 to 1,274.89 (terrain stream to 1,013.15, AHB-Lite from 1,054.55)
   * - east
     - ``ramp_valid``, ``ramp_ready``, ``ramp_data[63:0]``; ``core_clk`` (y = 676.26),
       ``core_rst_n``; ``scan_en``, ``test_mode``; ``scan_in[0]`` to ``scan_out[7]``;
       ``echo_valid``, ``echo_ready``, ``echo_data[31:0]``. 120 pins, north to south
     - met3, 2.00 x 0.30 um
     - y = 895.22 to 479.74 (ramp descriptor to 689.18, echo stream from 584.46)
   * - west, south
     - no signal pins
     -
     -

- The ramp and echo pins stand level with the channel between the macro rows, 2.72 or 3.40 um
  apart, and the north pins 2.30 or 2.76 um apart above the fabric zone between the terrain and
  histogram columns. Scan chains 0 to 7 have their pins on the east edge and chains 8 and 9 on
  the north edge. Their lengths are 824, 824, 824, 818, 825, 824, 825 and 825 flip-flops on
  ``core_clk`` and 342 and 340 on ``fabric_clk``, and the package's chain file gives their order.
- The mean clock arrival at the block's registers, from which every port delay counts (section
  Clocks), is given below for R48. No chip tree has been built on earlier figures for this slot,
  so the chip's tree is balanced against these. ``make compact-arrival`` reads the flow's clock
  report, and the sign-off measures the same means on its own extraction, 0.03 to 0.08 ns later.

.. list-table:: Mean clock arrival at the registers, release 3.0 (R48)
   :header-rows: 1

   * - Clock
     - Corner
     - Flow's clock report (ns)
     - Sign-off (ns)
   * - core_clk
     - ss_100C_1v60
     - 4.058
     - 4.140
   * - core_clk
     - tt_025C_1v80
     -
     - 2.308
   * - core_clk
     - ff_n40C_1v95
     - 1.480
     - 1.550
   * - fabric_clk
     - ss_100C_1v60
     - 1.600
     - 1.635
   * - fabric_clk
     - tt_025C_1v80
     -
     - 0.932
   * - fabric_clk
     - ff_n40C_1v95
     - 0.604
     - 0.629

- ``core_clk`` has a skew of 0.217 ns at ss and 0.075 ns at ff over 6,625 registers, and
  ``fabric_clk`` 0.042 and 0.038 ns over 690 (R48, the flow's report). The ramp and echo
  registers of the chip must then take the clock about 4.1 ns later at ss than the block's pin,
  and the AHB-Lite and terrain stream registers about 1.6 ns later on ``fabric_clk``, or the
  difference comes out of the port budgets.
- ``make compact-handoff`` builds the package of section Hand-off package into
  ``build/compact/handoff/``, from the views of ``make compact-views``: a Liberty model for
  ss_100C_1v60 and one for ff_n40C_1v95, each written in a session with that corner alone, the
  maximum and minimum SPEF, the SDC of ``func`` and ``shift``, the LEF, the netlist, the GDS, the
  chain file and the spare-cell list. R48's package passed its read-back (manifest, kit, pins,
  timing and GDS). The two caveats of the models in section Hand-off package apply. The read-back
  measured the second on 3.0: at ss_100C_1v60 a model's slack differs from the flat figure by
  about 0.20 ns on ``core_clk`` interfaces and 0.08 ns on ``fabric_clk`` ones (0.07 and 0.03 ns at
  ff_n40C_1v95). The 0.44 ns of the first was measured on release 1.0 and not again for 3.0.
- Power on the sustained workload at tt_025C_1v80 is 150.0 mW (R48, estimate), of which 111.6 mW
  are the SRAMs and 14.4 mW the clock trees. That is an average supply current of about 83 mA at
  1.80 V. Release 1.3 took 147.50 mW (R30).
- The met5 straps end in supply pins of 1.6 x 3.2 um on the west and east edges, 68 for
  ``vccd1`` and 70 for ``vssd1``. The static drop is 0.44% on ``vccd1`` (7.96 mV) and 0.43% on
  ``vssd1`` (7.80 mV) with every one of them fed (R48, estimate), so the chip must keep its own
  drop to the feed points within 2.56% on ``vccd1`` and 2.57% on ``vssd1``.
- At the full ramp rate the DMA must give the tile stream at least 46% of the fabric cycles
  between two scans, as for release 1.x, because the core period is again 12.207 ns (plan,
  section Release 2.0 speed grade).
- The ``transfer_cut`` rule is that of release 1.3 (interface specification, section Transfers
  cut by a fabric reset), with the figures of the 3.0 layout (R48, ``make compact-reset-order``):
  the window near an edge is 13.73 ns, the 8.0 ns output budget plus 5.733 ns from
  ``fabric_rst_n`` to ``hresp`` at ss, and a cut core-side write is settled within 52 ns after
  ``fabric_rst_n`` falls (2.291 ns to the first stage of ``u_core_run``, its 0.505 ns setup and
  four core periods, 51.62 ns). The fabric reset reaches the gate of ``data_open`` 2.033 ns (ss)
  and 0.655 ns (ff) before the earliest ``hready`` rise that it causes.
- The layout carries its own spare cells: 607 clusters with 4,636 cells, 44 of them flops on
  free-running clock leaves (36 on ``core_clk``, 8 on ``fabric_clk``) and on no scan chain. The
  package's spare-cell list names them. Every net that a fix may tap has a spare ``buf_4`` within
  the wire its driver can still take at ss, except 21 nets whose driver has no budget left or no
  room beside it for the buffer or its tie. They are listed apart, as in release 2.0.

Hand-off package
----------------

``make handoff`` builds every view from a clean checkout into ``build/handoff/``:

.. list-table::
   :header-rows: 1

   * - File
     - Use
   * - ``echo_synthesizer.gds``
     - layout, with pin shapes on the met3 pin and label datatypes
   * - ``echo_synthesizer.lef``
     - abstract for placement and routing at the chip level
   * - ``echo_synthesizer.v``
     - final netlist, without taps and fill
   * - ``echo_synthesizer_ss_100C_1v60.lib``, ``echo_synthesizer_ff_n40C_1v95.lib``
     - timing models, each written in a session with that corner alone
   * - ``echo_synthesizer_max.spef``, ``echo_synthesizer_min.spef``
     - parasitics at the maximum (slow) and minimum (fast) extraction corners
   * - ``echo_synthesizer_func.sdc``, ``echo_synthesizer_shift.sdc``
     - the block's constraints in modes ``func`` and ``shift``, as written by the timer
   * - ``echo_synthesizer_scan_chains.json``
     - scan chain order for the chip's test flow
   * - ``setup_kit.sh``, ``pin_order.cfg``
     - the kit set-up script and the pin order
   * - ``manifest.txt``
     - checksum, commit and producing run of every file

The timing models come from constraints without ``set_driving_cell``, so the chip's own drivers
are counted once. ``make signoff`` reads every view back into the program that uses it and
compares the models with flat timing of the netlist (``runs/r09_handoff.rst``). Two points
matter when the chip times the block by its models:

- The clock-to-output arcs of the models carry no on-chip variation derate, while their setup
  and hold arcs include the block's own. The chip's 5% derate must therefore apply to the
  block instance. A flow that exempts hard macros from derating would see the output slack
  up to 0.44 ns too large at ss_100C_1v60, for setup and hold alike (R10).
- Flat timing launches and captures the ports at the late (setup) or early (hold) arrival of
  the register nearest the mean, so at ss_100C_1v60 a model's slack is about 0.21 ns larger on
  ``core_clk`` inputs and 0.21 ns smaller on its outputs than the flat figure, and 0.06 ns on
  ``fabric_clk`` (R11).

Outline, pins and blockages
---------------------------

- The die is 3,988.66 x 1,335.52 um (core 3,968.42 x 1,330.08 um), fixed at RTL freeze.
- Signal pins are on met3, on the west and east edges only, in the order of
  ``pins/pin_order.cfg``. North and south carry no signal pins.
- The abstract blocks li1 to met5 over the whole outline, so the chip routes no signal or
  supply across the block and places nothing inside it.
- Signals use met1 to met4 inside the block, and the power grid met4 and met5.

Clocks
------

``core_clk`` (81.92 MHz) enters at the middle of the east edge and ``fabric_clk`` (62.5 MHz)
at the west edge. The clocks are asynchronous; every path between them inside the block is
bounded. Insertion delay from the clock pin to the register clock pins, routed and extracted
(R9, the flow's clock report on the final layout):

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Minimum (ns)
     - Mean (ns)
     - Maximum (ns)
     - Skew (ns)
     - SRAM pins against the mean (ns)
   * - core_clk
     - ss_100C_1v60
     - 4.063
     - 4.197
     - 4.347
     - 0.284
     - -0.018
   * - core_clk
     - ff_n40C_1v95
     - 1.470
     - 1.537
     - 1.570
     - 0.101
     - -0.028
   * - fabric_clk
     - ss_100C_1v60
     - 1.127
     - 1.136
     - 1.146
     - 0.019
     -
   * - fabric_clk
     - ff_n40C_1v95
     - 0.416
     - 0.441
     - 0.446
     - 0.030
     -

Every port delay of the block counts from the mean clock arrival at its registers. The
sign-off run R9 measured that mean at 4.227 ns (ss_100C_1v60), 2.359 ns (tt_025C_1v80) and
1.586 ns (ff_n40C_1v95) for ``core_clk``, and 1.138, 0.648 and 0.446 ns for ``fabric_clk``.
The registers on each interface lie within 0.132 ns of it. The timing models carry this
latency in their arcs. The chip's tree must therefore deliver the clock to its own ramp and
echo registers about 4.2 ns later at ss than to the block's pin, or the difference comes out of
the 4.9 ns and 4.3 ns budgets of those interfaces. The AHB-Lite and terrain stream registers
need about 1.1 ns on ``fabric_clk``.

Power
-----

- Supplies are ``vccd1`` and ``vssd1``, shared by the SRAMs and the standard cells.
- Power on the sustained workload at tt_025C_1v80 is 147.3 mW (R9), of which 111.6 mW are the
  SRAMs and 35.8 mW the logic, 11.7 mW of it the clock trees. The SRAM share is an estimate,
  because the macros have no characterized power.
- The block's met5 straps end on the west and east edges in supply pins of 1.6 x 3.2 um: 64
  for ``vccd1`` and 66 for ``vssd1``. The chip grid must feed every one of them; the static
  drop of the block, 0.64% on ``vccd1`` (11.5 mV) and 0.58% on ``vssd1`` (R9), assumes exactly
  these feed points.
- The requirement allows 3% static drop on each rail. The drops of the levels add, so the chip
  must keep its own drop to the block's feed points within 2.36% on ``vccd1`` and 2.42% on
  ``vssd1``.

SRAM caveats
------------

- The SRAM's Liberty view is typical only. Every view of the block times the macros from it
  with a 10% derate, so slack on paths through an SRAM pin is an estimate.
- The view limits the slew on the address and mask pins to 0.04 ns, which no cell meets. The
  block holds those pins to 1.0 ns under a listed exception.
- The macros have no characterized power, so their power and the IR drop are estimates.
- DRC and LVS take the macros as black boxes.
- The SRAM arrays are not covered by scan. In ``shift`` they are held deselected.

Layout checks left to the chip
------------------------------

The block carries no metal fill. Density is therefore checked after the chip's fill, on the
chip's GDS.

Resets and test
---------------

- ``core_rst_n`` and ``fabric_rst_n`` are asynchronous and active low, and must be held for at
  least 256 ns with both clocks running. Either may be asserted alone.
- Ten scan chains, of 824, 825, 824, 825, 816, 825, 824 and 825 flip-flops on ``core_clk``
  (chains 0 to 7, east edge pins) and 338 and 341 on ``fabric_clk`` (chains 8 and 9, west edge
  pins). Their order is in the hand-off package.
- In shift, ``test_mode`` and ``scan_en`` are 1 and both clocks run at 20 MHz. ``test_mode``
  bypasses the reset synchronizers, so each reset port clears its own domain directly, and the
  tester holds both resets still while shifting.
- In function, ``scan_en`` and ``test_mode`` must be tied or driven to 0.
