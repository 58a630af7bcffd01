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
   * - setup slack, shift, tt_025C_1v80 (ns)
     - +10.051
     - +10.051
   * - setup slack, shift, ff_n40C_1v95 (ns)
     - +10.806
     - +10.806
   * - hold slack, func, ss_100C_1v60 (ns)
     - +0.366
     - +0.366
   * - hold slack, func, tt_025C_1v80 (ns)
     - +0.176
     - +0.176
   * - hold slack, func, ff_n40C_1v95 (ns)
     - +0.096
     - +0.096
   * - hold slack, shift, ss_100C_1v60 (ns)
     - +0.366
     - +0.366
   * - hold slack, shift, tt_025C_1v80 (ns)
     - +0.176
     - +0.176
   * - hold slack, shift, ff_n40C_1v95 (ns)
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

R18: candidate run, stopped
---------------------------

A clean checkout of commit ``de291d7`` started ``make clean; make signoff``. It was stopped
during the release 1.0 sign-off, before any check had failed, once the review's findings led
to changes of the documents. The release run below repeats it on the release commit.

R19: release run
----------------

A clean checkout of the release commit ``b3eb433``, with an empty build folder, ran ``make
clean; make signoff`` with eight threads. It rebuilt release 1.0 from its sources, whose DEF
and netlist had the release checksums again, ran the 1.0 sign-off and the project's checks,
showed the start check failing on a spoiled start, made the change on the rebuilt database and
ran its sign-off and checks. It ended with exit status 0 after 53 minutes 9 seconds::

   check_start: build/flow/6_finish.def is the release's
   check_start: build/flow/6_final.v is the release's
   PASS  record       16 of 16 items passed
   SIGNOFF PASS echo_synthesizer: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   scan_shift: 10 passed, 0 failed
   reset_x: 1 passed, 0 failed     (RTL, then the final netlist)
   read_back: 5 passed (manifest kit pins timing gds), 0 failed (none)
   eco1-start-bad: the start check failed on a start that differs, as it must
   PASS  frozen       7 of 7 items passed
   PASS  goals        7 of 7 items passed
   PASS  faults       6 of 6 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS echo_synthesizer_eco1: 31 passed; not applicable: lock, rebuilt, levels
   scan_shift: 10 passed, 0 failed
   reset_x: 1 passed, 0 failed     (patched RTL, then the changed netlist)
   read_back: 5 passed (manifest kit pins timing gds), 0 failed (none)

The lock check had nothing to compare, since the checkout had no lock folder beside it. ``signoff
lock`` in the checkout, with the lock folder linked beside it, gave LOCK PASS, and the run below
compared it. Every figure of both configurations equals its row in ``runs/signoff.csv`` (R11
for 1.0, R17 for 1.1): setup +1.192 and +1.190 ns, hold +0.096 ns, power 147.3 mW, 3,795 cycles.
The changed layout was rebuilt byte for byte: its DEF has SHA-256 ``7ea6b974788d0196d6bc0dfc2f21bacb3ad83797a4c0b3b1de48765d5fd1dc57``
and its netlist ``6286527e608932b2d13f87a7e8a4ce05f234778fd5f4bc62068bbaef629f2007``, as in R16 and R17. ``runs/worst_paths.rst`` is
written from this run's timing reports of the change and equals R17's.

Then, in the same checkout and on the same layout, with the lock folder linked beside it,
``signoff run signoff/echo_synthesizer_eco1.toml --release`` gave SIGNOFF PASS with nothing open
after 26 minutes 32 seconds::

   PASS  lock         3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  slack        45 of 45 items passed
   PASS  frozen       7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  goals        7 of 7 items passed
   PASS  faults       6 of 6 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS echo_synthesizer_eco1: 32 passed; not applicable: rebuilt, levels

Not run in R19: ``--release`` of the 1.0 configuration, which R12 ran on the same 1.0 layout
(the rebuilt DEF has the release checksum).
