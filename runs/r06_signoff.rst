R7: whole sign-off of the frozen design
=======================================

``make clean`` followed by ``make signoff`` rebuilt the kit, synthesis and every layout stage
from the committed files (about three minutes to GDS) and ran the whole sign-off command and
the project's own checks on the final netlist. The run on commit ``4a9f8b0`` passed every
check except the record, whose row did not exist yet; ``--record`` wrote
``runs/signoff.csv`` and the pending list became empty. The testbench then gained a case for
a mutant that had survived (the age saturation of the first two ramp slots), and the run was
repeated on commit ``48fc85a`` with the same layout.

Lines from the report of the last run::

   PASS  bench        13 of 13 items passed
   PASS  crossings    12 of 12 items passed
   PASS  slack        45 of 45 items passed
   PASS  rtl          6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   figures: setup_slack_ns=0.55236 hold_slack_ns=0.10018 power_mw=147.77 die_area_um2=5.3269e+06

.. list-table::
   :header-rows: 1

   * - Figure
     - R5 (first whole run)
     - R7
   * - setup slack (ns)
     - -0.584
     - +0.552
   * - hold slack (ns)
     - +0.086
     - +0.100
   * - cell area (um2)
     - 463,640
     - 467,068
   * - static IR drop
     - 0.63%
     - 0.64%
   * - power (mW)
     - 144.8
     - 147.8
   * - control mutants caught
     -
     - 19 of 20

Not checked by this run: metal density (the deck does not run it), the inside of the SRAM
macros (black boxes in DRC and LVS), and timing through the SRAMs beyond their typical-only
view, which makes those slacks estimates. The crossing entry for the raw resets in mode
``shift`` is listed with its reason and is not verified by the command.
