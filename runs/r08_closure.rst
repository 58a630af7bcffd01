R9: whole sign-off on the kept clock trees
==========================================

``make signoff`` on commit ``cfa12ca`` rebuilt the layout from the placement on (the reset
placement and the clock-tree stage had changed) and ran the whole sign-off command and the
project's own checks on the final netlist, in 26 minutes. Every check passed except the
record, because the setup slack had moved from the 0.552 ns of R7 that ``runs/signoff.csv``
still held::

   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  goals        3 of 3 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   FAIL  record       15 of 16 items passed
           fail setup_slack_ns: 1.1916, recorded as 0.55236 (within 0.244)
   figures: die_area_um2=5.3269e+06 power_mw=147.33 setup_slack_ns=1.1916 hold_slack_ns=0.095727
   scan_shift: 10 passed, 0 failed
   reset_x: 1 passed, 0 failed   (RTL and final netlist)

The goals check now includes the outline of the locked limits (``die_area_um2`` between
5,326,000 and 5,327,000 um2), which the run met at 5,326,935 um2. The record was written again
with ``--record`` on the release candidate (see the release record), from the same layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - R7
     - R9
   * - setup slack, worst mode and corner (ns)
     - +0.552
     - +1.192
   * - hold slack, worst mode and corner (ns)
     - +0.100
     - +0.096
   * - core_clk mean arrival at the registers, ss / tt / ff (ns)
     - 4.62 (clock-tree stage)
     - 4.227 / 2.359 / 1.586
   * - fabric_clk mean arrival, ss / tt / ff (ns)
     - 2.35 (clock-tree stage)
     - 1.138 / 0.648 / 0.446
   * - clock skew, sign-off's figure (ns)
     -
     - 0.321
   * - port register skew (ns)
     - 0.104
     - 0.132
   * - clock-pin slew at tt (ps)
     - 102
     - 103
   * - clock power (mW)
     -
     - 11.67
   * - cell area (um2)
     - 467,068
     - 472,885
   * - power on the sustained workload (mW, estimate)
     - 147.8
     - 147.3
   * - static IR drop
     - 0.64%
     - 0.64%

The worst setup path of mode ``func`` at ss_100C_1v60 runs from the footprint scan's head
register through two full adders into a geometry lane (``runs/worst_paths.rst``). It touches
no SRAM pin. Reset recovery is the next group at +2.51 ns. The worst hold path is a fabric
input (``haddr[0]``) at ff_n40C_1v95, +0.096 ns.

Not checked by this run: metal density, the inside of the SRAM macros (black boxes in DRC and
LVS), and SRAM timing beyond the typical-only view. The crossing entry for the raw resets in
mode ``shift`` is listed with its reason and is not verified by the command.
