R17 to R19: sign-off of the release 1.1 change
===============================================

R17: whole sign-off on R16's layout
-----------------------------------

``signoff run signoff/echo_synthesizer_eco1.toml`` on the layout of commit ``7efee25``
(R16), 25 minutes with eight threads. Every check passed but ``record``, because
``runs/signoff.csv`` had no row for the change's configuration yet::

   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  bench        14 of 14 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  electrical   19 of 19 items passed
   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 2 changes
           note: clock_tree: frozen.except allows 1 changes
   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  goals        7 of 7 items passed
   PASS  faults       6 of 6 items passed
   ERROR record       ... runs/signoff.csv has no row for echo_synthesizer_eco1
   figures: cells_added=8 cells_removed=2 cells_resized=0 cells_moved=0 nets_rerouted=28

The six faults of ``tests/cases/faults`` were each caught by the run ``table_flag``, and the
one of the ID also by ``registers``, ``resets`` and ``reset_both``. The project's own
equivalence proof of the changed netlist against the patched RTL (``make eco1-equivalence``)
ended EQUIVALENT, and ``make eco1-read-back`` passed all five parts on the 1.1 package.

Sign-off figures of release 1.0 (R11) and of the change (R17):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (R11)
     - 1.1 (R17)
   * - setup slack, func, ss_100C_1v60 (ns)
     - +1.192
     - +1.190
   * - setup slack, func, tt_025C_1v80 (ns)
     - +4.005
     - +4.005
   * - setup slack, func, ff_n40C_1v95 (ns)
     - +4.519
     - +4.519
   * - setup slack, shift, ss_100C_1v60 (ns)
     - +8.147
     - +8.147
   * - hold slack, func and shift, ss_100C_1v60 (ns)
     - +0.366
     - +0.366
   * - hold slack, func and shift, ff_n40C_1v95 (ns)
     - +0.096
     - +0.096
   * - core_clk skew (ns)
     - 0.321
     - 0.327
   * - clock-pin slew at tt_025C_1v80 (ps)
     - 103.2
     - 107.2
   * - port skew (ns)
     - 0.132
     - 0.130
   * - cell area (um2)
     - 472,885
     - 472,955
   * - wire length (um)
     - 2,435,234
     - 2,436,276
   * - power on the sustained workload (mW, estimate)
     - 147.3
     - 147.3
   * - static IR drop, vccd1
     - 0.64%
     - 0.64%
   * - coverage, lines and branches
     - 99.4%, 98.4%
     - 99.4%, 98.4%
   * - mutants, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20

The worst clock-pin slew moved to ``u_playout.skip[1]``, a sink of the leaf that took the new
flag: the leaf's extra load and rerouted wire slowed its edge by 4 ps. Setup at ss moved by 2
ps on the block's worst path, which the change does not touch.
