R11 and R12: release candidate and release
===========================================

R11
---

A fresh clone of commit ``21e4216`` with an empty build folder ran ``make clean signoff
SIGNOFF_FLAGS=--record``: the kit set-up, synthesis, every layout stage, the whole sign-off
command, the scan shift and four-state reset checks on the final netlist, the hand-off package
and its read-back. It took 33 minutes 37 seconds with eight threads (the sign-off command alone
about 29 minutes, DRC being the last to end). ``--record`` rewrote ``runs/signoff.csv``, so the
record check had nothing to compare and was not applicable in this run. Lines from its output::

   PASS  lock         2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        13 of 13 items passed
   PASS  crossings    12 of 12 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        3 of 3 items passed
   N/A   record       14 figures were written to runs/signoff.csv
   SIGNOFF PASS echo_synthesizer: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   scan_shift: 10 passed, 0 failed
   reset_x: 1 passed, 0 failed     (RTL, then the final netlist)
   read_back: 5 passed (manifest kit pins timing gds), 0 failed (none)

Every figure of the run equals that of R9 on commit ``cfa12ca``, whose flow scripts,
constraints and RTL are the same, so the layout repeats exactly at a fixed thread count:

.. list-table::
   :header-rows: 1

   * - Figure
     - R11
   * - setup slack, worst mode and corner (ns)
     - +1.192
   * - hold slack, worst mode and corner (ns)
     - +0.096
   * - die area (um2)
     - 5,326,935
   * - cell area (um2)
     - 472,885
   * - wire length (um)
     - 2,435,234
   * - power on the sustained workload (mW, estimate)
     - 147.3
   * - bench_ramp_cycles
     - 3,795

The layout picture ``runs/layout.png`` is drawn from this run's final DEF.

R12
---

Commit ``55402ad`` adds ``runs/signoff.csv`` from R11 and the README's release section to
R11's commit, and changes no input of the flow or the sign-off. A fresh clone of it with an
empty build folder ran ``make clean signoff`` (27 minutes 42 seconds) and then, on the same
layout, ``signoff run signoff/echo_synthesizer.toml --release -j 8 --out
build/signoff/release`` (25 minutes 30 seconds). Both ended in SIGNOFF PASS with nothing open
(``signoff/pending`` holds no row)::

   make clean signoff
   PASS  goals        3 of 3 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS echo_synthesizer: 30 passed; not applicable: frozen, rebuilt, levels, faults
   scan_shift: 10 passed, 0 failed
   reset_x: 1 passed, 0 failed     (RTL, then the final netlist)
   read_back: 5 passed (manifest kit pins timing gds), 0 failed (none)

   signoff run signoff/echo_synthesizer.toml --release
   PASS  lock         2 of 2 items passed
   PASS  slack        45 of 45 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS echo_synthesizer: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure of both runs equals R11's. The project's floorplan check
(``make check-floorplan``) and the scan shift and reset checks also pass in CI on the same
commit (10 passed, 0 failed, 352 s).

Not checked by these runs: metal density (the deck does not run it, and the block carries no
fill), the inside of the SRAM macros (black boxes in DRC and LVS), SRAM timing and power beyond
the typical-only view and the stated 8 mW, and the crossing entry for the raw resets in mode
``shift``, which is listed with its reason.

