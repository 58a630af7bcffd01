R13 to R16: layout stage of the release 1.1 change
===================================================

These runs built the change on the release 1.0 finished database (DEF SHA-256
``1666f14c...``, netlist ``879f5269...``), each time after the start check passed. Timing
figures here are the flow's own, from its extraction of the changed layout. They read about
0.2 ns lower on core_clk setup than sign-off's, which extracts afresh.

R13: placement by centroid
--------------------------

The first complete stage placed each new cell at the centre of every cell on its nets. The
clear gate then went to x = 1,002 um, 600 um west of the sticky bits, because ``req_wdata[5]``
drives loads near the register bridge. The STATUS write decode ``_56259_`` (nor2_2) drove that
wire, and the flow's timing on the extracted layout showed::

   _56259_/Y (sky130_fd_sc_hd__nor2_2)          cap 0.143  slew 2.436  delay 1.949
   eco1_table_clear/Y (sky130_fd_sc_hd__nand2_1) cap 0.102  slew 1.795  delay 2.400
   u_control_registers.table_write_busy$_DFF_PP0_/D   slack -0.153 (VIOLATED), func, ss

The fix pulls a new cell toward the nearest cell of each net, and lets an input take any copy
of its net behind buffers or inverter pairs, the copy nearest to the cell. The clear gate moved
to x = 1,586 um and the flag's D input had +3.901 ns in the flow's timing of that layout.

R14: frozen and goals checks
----------------------------

``signoff run signoff/echo_synthesizer_eco1.toml --only frozen,goals`` on R13's fixed layout,
with the goals set from the plan of that day (seven cells added, two removed, none moved, 26
nets rerouted)::

   PASS  frozen       7 of 7 items passed
   FAIL  goals        ... fail nets_rerouted: 42 (at most 26)
   figures: cells_added=7 cells_removed=2 cells_resized=0 cells_moved=0 nets_rerouted=42

A comparison of the two DEFs showed 16 nets outside the change with new wires, all within 250
um of the new cells, among them ``net1144``, whose met4 jog moved by 1.36 um. The router had
ripped them up to fit the new wires. The fix is a route stage in a scratch session in which
every other wire is held as a special wire (``flow/eco1_route.tcl``). Only the touched nets are
routed there, and ``scripts/def_splice.py`` copies their wires alone into the placed DEF.

R15: whole sign-off of the change
---------------------------------

The whole sign-off on R13's fixed layout, before the held-wire stage, found the change's
logic wrong::

   FAIL  equiv        ... 1 of 7268 registers' next states differ from the synthesised netlist: u_control_registers.table_write_busy
   FAIL  rtl          ... 1 of 7266 registers' next states differ from the RTL: u_control_registers.table_write_busy
   FAIL  gatesim      ... final/test=table_flag: ... STATUS 00000017 after a REFLECTIVITY write during a ramp: ... (table_write_busy 0, expected 1)
   FAIL  electrical   ... slew/func/ss_100C_1v60: 4 pins over; worst eco1_table_next/B1 1.662 ns (at most 1), _30477_/Y 1.662 ns

The set term had been connected to ``_01643_``, taken for the decode of any table write. A
truth table of its cone shows that it decodes a GAIN write alone, and that no net of the
release holds the OR of both tables' writes. A ``nand2b_2`` now joins the GAIN write with the
complement of the REFLECTIVITY write (``_01831_``), which also ends the long wire from the
nor2_1 ``_30477_`` behind the slew failure. The plan and the goals were corrected to eight cells
added and 28 nets rerouted before the next run. Every other check passed, but the run's layout
checks do not count: the 1.0 stages ran again under it, because the Makefile counted the
change's scripts among the inputs of the 1.0 stages. They are now kept out of them. The rebuilt
1.0 DEF had the release checksum again.

R16: held-wire route stage
--------------------------

The first held-wire route stopped with DRT-0073: four pins of new cells had no access point,
since held met1 wires ran over them. Placement now also counts start wires and vias on li1 and
met1 as taken sites. With wires read only within 80 um of the targets, the flag flop was
placed 85 um away under an unread wire (one short and one spacing violation on met1 with
``net7111``). Wires are now read within 250 um, and the stage finished with no router
violation, no antenna violation, and exactly the touched nets rerouted::

   def_splice: 28 nets rerouted, 43773 nets as placed
   held_nets     43428     held_shapes   769691     router_violations   0

The change as it stands (commit ``7efee25``):

.. list-table::
   :header-rows: 1

   * - Cell
     - Master
     - x (um)
     - y (um)
   * - ``u_control_registers.table_write_busy$_DFF_PP0_``
     - sdfrtp_1
     - 1,653.70
     - 715.36
   * - ``eco1_table_write``
     - nand2b_2
     - 1,446.70
     - 663.68
   * - ``eco1_table_clear``
     - nand2_1
     - 1,598.96
     - 712.64
   * - ``eco1_table_next``
     - a22o_1
     - 1,604.48
     - 680.00
   * - ``eco1_status_bit5``
     - a31o_1
     - 1,442.10
     - 663.68
   * - ``eco1_id_bit0``
     - and3b_1
     - 60.72
     - 650.08
   * - ``eco1_id_bit1_select``
     - nand2b_1
     - 62.56
     - 639.20
   * - ``eco1_id_bit1``
     - a22oi_1
     - 48.30
     - 652.80

Ten fill cells were removed under them and 19 placed in the gaps left. Removed: ``_30910_`` and
``_30914_``. Chain 3 has 826 flops, the other chains 824, 825, 824, 816, 825, 824, 825, 338
and 341 as before; the traced chains equal the 1.0 report with the flag added after
``u_control_registers.skip``.

Worst slack before and after, from the flow's extraction of the 1.0 and the changed layout:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Check
     - core_clk before
     - core_clk after
     - fabric_clk before
     - fabric_clk after
   * - func, ss
     - setup
     - +0.983
     - +0.983
     - +3.771
     - +3.755
   * - func, ss
     - hold
     - +0.529
     - +0.529
     - +0.367
     - +0.367
   * - func, ff
     - setup
     - +4.554
     - +4.554
     - +6.335
     - +6.330
   * - func, ff
     - hold
     - +0.115
     - +0.115
     - +0.097
     - +0.097
   * - shift, ss
     - setup
     - +21.602
     - +21.602
     - +35.771
     - +35.755
   * - shift, ff
     - hold
     - +0.115
     - +0.115
     - +0.097
     - +0.097

On the new paths at ff_n40C_1v95 the flag's D has +0.597 ns of hold and its SCD +0.313 ns, and
the flop after it on the chain +0.488 ns. At ss_100C_1v60 the flag's D has +3.909 ns of setup
(``reports/eco1_finish/new_cells.rpt``).

.. image:: eco1_layout.png
   :width: 45%

.. image:: eco1_status_region.png
   :width: 45%

The changed layout, and the status region (x 1,380 to 1,780 um, y 600 to 760 um) with only the
28 rerouted nets drawn. ``eco1_id_region.png`` shows the ID cells at the west edge. Drawn by
``make eco1-pictures``.
